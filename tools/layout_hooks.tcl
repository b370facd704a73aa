# options of the layout tool's own, which the OpenROAD stages in flow/ take as variables

# The tree builder spends skew on data paths unless a bound is given. 0.3 ns keeps every
# domain well inside its 0.6 ns skew budget, with room for what routing adds.
set clock_tree_options {-max_skew 0.3}
