# Drop the reset of rdo_last, which then holds its power-up value until the first readout word
0,/rdo_last <= 1'b0;/{/rdo_last <= 1'b0;/d}
