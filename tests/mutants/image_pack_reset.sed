# egress_stage: image_pack_ok kept at its reset value
s/image_pack_ok <= image_valid & ~image_take & ~image_marker;/image_pack_ok <= 1'b0;/
