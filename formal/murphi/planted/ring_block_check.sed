# expect: capture returns data of another lap or a dropped block
s/  if readable(capture_block) then/  if capture_row != 0 | readable(capture_block) then/
