# the router's tree builder spends skew on timing unless a limit bounds it
lappend clock_tree_options -max_skew $clock_max_skew
