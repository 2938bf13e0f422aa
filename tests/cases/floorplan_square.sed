# The widest edge is cut to the height, so the outline becomes square.
s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 \1 ) ;/
