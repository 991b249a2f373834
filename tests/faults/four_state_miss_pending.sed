# Leave the gap-fill miss flag without its reset, so that gap_ready stays unknown
/if (reset) begin/,/end else begin/s/^\( *\)miss_pending <= 1'b0;/\1\/\/ reset removed/
