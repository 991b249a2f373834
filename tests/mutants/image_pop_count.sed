# egress_stage: image_count != 0 stuck at 1 in the pop of the image queue
s/wire image_pop = image_pop_taken & (image_count != 2'd0);/wire image_pop = image_pop_taken \& 1'b1;/
