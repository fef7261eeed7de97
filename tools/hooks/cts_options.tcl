# laypnr: bound the skew that the tree builder may spend on timing
lappend cts_options -max_skew 25
