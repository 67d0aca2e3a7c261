# Clock tree hook

# Bound the skew of the tree
# The tree builder spends skew on data paths unless it is bounded. Half of the
# 0.6 ns limit is kept in hand for routing and the other corners.
set tree_options {-max_skew 0.30}
