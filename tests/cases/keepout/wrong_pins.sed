# clk reaches 0.6 um into the block, and emb_tdata[0] moves from M4 to M3
/^  PIN clk$/,/^  END clk$/s/RECT  5.328 0 5.352 0.216 ;/RECT  5.328 0 5.352 0.6 ;/
/^  PIN emb_tdata\[0\]$/,/^  END emb_tdata\[0\]$/s/LAYER M4 ;/LAYER M3 ;/
