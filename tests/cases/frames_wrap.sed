# Let the frame count wrap past 0xFFFFFFFF instead of holding there
s/end else if (frames_sum\[32\]) begin/end else if (1'b0) begin/
