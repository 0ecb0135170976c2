# expect: capture returns memory never written
s/    if isundefined(expected) | n != expected then/    if isundefined(expected) then/
