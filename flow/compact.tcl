# Compact level settings

# Die of the derivative's slot, 2:1 with its long edge south, on the row grid
set die_width 3198.72
set die_height 1599.36

# Core inset west and east, as on the released floorplan
set core_inset_x 62.10

# Macros, by bank index, west to east
# Four banks and the singles memory need 3.21 mm in one row, more than the 3.07 mm core, so the
# north row holds banks 0 to 3 alone and the singles memory stands in the band.
set north_row {0 1 2 3}
set south_row {4 5 6 7}
set south_channel 60.0

# Singles memory at the band's east end, centred in height, upright so that clk1 and dout1 face
# the strip above it and clk0 and the write port the strip below
# The strip east of it holds the readout's FIFO and stream registers beside the east pins.
set band_macro_orientation R0
set band_macro_east_strip 100.0

# Utilization of cells, taps and macros at the floorplan
# The macros alone take 54.5% of the core, so the released 45% cannot hold here.
set utilization_max 0.65

# Clock trunk
# The trunk ends west of the singles memory, which blocks met3 and met4 over its middle height;
# the eight taps stand at the centres of eight equal columns of the band west of that macro, and
# every sink hangs on the nearest tap, so the east column reaches the macro, the east ends of
# banks 3 and 7 and the readout through the strips above and below the macro.
set tap_span_gap 10.0

# Spare island centres in microns, the tape-out base's islands and contents in this outline
# West and link: a row at the register file's height (y 555 um, its median at placement), west
# islands every 50 um over the register file and its window registers (x 125 to 525 um) and at the
# row's east end, link islands between, 100 um apart in its middle. The ends follow a trial mapping
# of revision 0x434D4103 onto revision 0x434D4102 in this outline (run r21): there the pair
# generator pulled half of the active window registers to x 1.13 mm and left the rest at x 0.41 to
# 0.51 mm, and with the row ending at x 1,025 um the taps on their outputs reached 1.21 ns of slew.
# East: above the readout FIFO (x 2.15 to 2.38 mm, y 634 um), which stays west of the singles
# memory. Sparse: two rows over the band west of the singles memory, the strips above, below and
# east of it, and the centre of every channel.
set spare_islands {
    west {{125 555} {175 555} {225 555} {275 555} {325 555} {375 555} {425 555} {475 555} {525 555} {1125 555} {1175 555}}
    link {{575 555} {625 555} {675 555} {725 555} {825 555} {925 555} {1025 555} {1075 555}}
    east {{2200 720} {2250 720} {2300 720} {2350 720}}
    sparse {
        {200 1000} {600 1000} {1000 1000} {1400 1000} {1800 1000} {2200 1000}
        {600 800} {1400 750} {1800 750}
        {2800 1060} {3050 1060} {2800 540} {3050 540} {3090 800}
        {802 1330} {1599 1330} {2396 1330} {775 275} {1599 275} {2423 275}
    }
}

# Clock each clk chain's head near the mean arrival, as the 100 MHz grade does, since the heads by
# the west pins hang on the trunk's early end
set chain_head_delay 1
