# Turn the singles memory a quarter turn, so that its dout1 edge faces west along the band
/^    - u_singles\.u_ram\.u_sram /s/ N ;$/ W ;/
