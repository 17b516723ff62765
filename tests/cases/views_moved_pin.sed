# Move tag_valid by 1 um along the south edge in a copy of the abstract
/^  PIN tag_valid$/,/^  END tag_valid$/ s/RECT  1528\.74 0 1528\.88 0\.485 ;/RECT  1529.74 0 1529.88 0.485 ;/
