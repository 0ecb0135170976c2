# expect: writer overwrites an entry the controller still owns
s/distance(write_pointer, read_pointer_seen) < 2/distance(write_pointer, read_pointer_seen) < 3/
