# Move the VDD pin at the top of the west edge up by 0.1 um in a copy of the compact level's routed DEF
/^ *- VDD + NET VDD/,/^ *;/ s/+ FIXED ( 2500 1536800 ) N/+ FIXED ( 2500 1536900 ) N/
