# Widen the die beyond the slot, keeping it 2:1
s/^DIEAREA ( 0 0 ) ( [0-9]* [0-9]* ) ;$/DIEAREA ( 0 0 ) ( 3300000 1650000 ) ;/
