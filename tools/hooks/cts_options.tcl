# the tree builder spends skew on timing unless a limit bounds it
lappend tree_options -max_skew $clock_skew_limit
