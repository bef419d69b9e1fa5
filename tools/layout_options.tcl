# Options of the layout tool beyond OpenROAD's, which the flow's stages
# take from here. The stages run without them on OpenROAD itself.

# CLOCK TREE
# The tree builder spends skew on data paths unless -max_skew bounds it.
set CLOCK_TREE_OPTIONS [list -max_skew $CLOCK_MAX_SKEW]
