# expect: centre_matches
s/centre <= !resync && !centre && !issue && phase >= centre_edge;/centre <= !resync \&\& !issue \&\& phase >= centre_edge;/
