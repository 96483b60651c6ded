# the M9 obstruction is left out, and Pad is obstructed over the whole outline
/^    LAYER M9 ;$/,/^     RECT/d
/^  OBS$/a\
    LAYER Pad ;\
     RECT  0 0 495.936 309.96 ;
