# expect: capture accepted beyond the ring
s/  return !isundefined(expected) & n = expected & s = expected_slot;/  return !isundefined(expected);/
