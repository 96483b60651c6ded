# one VDD pad moves 2 um south, 1 um from the VSS pad below it and off the row pitch
/^# pads\.VDD = /s/\[29\.520, 31\.480\]/[29.520, 29.480]/
