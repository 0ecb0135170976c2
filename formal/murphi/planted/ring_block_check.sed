# expect: capture returns data of another lap or a dropped block
s/  if readable() then/  if row_in_block != 0 | readable() then/
