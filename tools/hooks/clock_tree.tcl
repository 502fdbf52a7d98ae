# laypnr's tree builder trades skew for slack on data paths unless -max_skew bounds it.
lappend clock_tree_options -max_skew $clock_max_skew
