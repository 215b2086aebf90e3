# options of the layout program beyond OpenROAD's, read by the scripts in flow/

# its tree builder spends skew on setup unless a limit bounds it; 60 ps leaves 20 of the 80 for routing
set clock_tree_options {-max_skew 60}
