# egress_stage: ~delta_ready stuck at 0 in the flag that lets a delta join a full queue's last beat
s/pack_ok <= delta_valid & ~delta_ready & ~delta_marker;/pack_ok <= delta_valid \& 1'b0 \& ~delta_marker;/
