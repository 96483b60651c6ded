# the outline 35 um taller, so the north pins leave the edge
s/^  SIZE 495.936 BY 309.96 ;$/  SIZE 495.936 BY 344.96 ;/
