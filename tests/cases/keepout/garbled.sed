# a rectangle with two coordinates
/^  PIN rst_n$/,/^  END rst_n$/s/RECT  \([0-9.]*\) \([0-9.]*\) [0-9.]* [0-9.]* ;/RECT  \1 \2 ;/
