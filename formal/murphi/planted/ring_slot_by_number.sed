# expect: capture returns memory never written
s/      if last_slot >= gap then/      if true then/
s/        read_row := (last_slot - gap) \* ROWS;/        read_row := start % SLOTS * ROWS;/
