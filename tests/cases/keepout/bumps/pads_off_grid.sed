# the VDD pad at the north-west corner moves 1 um north, which keeps the spacing but leaves the grid
/^# pads\.VDD = /s/\[7\.920, 297\.480\]/[7.920, 298.480]/
