# clock tree limits

# core clock tree at every corner and mode, in ns
set insertion_limit 3.0
set skew_limit 0.6
