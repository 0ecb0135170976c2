# expect: capture returns data of another lap or a dropped block
s/      if block_offset >= OFFSET_WRAP \/ 2 then/      if false then/
