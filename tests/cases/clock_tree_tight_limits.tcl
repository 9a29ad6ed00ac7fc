# clock tree limits far below the tree

set insertion_limit 1.0
set skew_limit 0.1
