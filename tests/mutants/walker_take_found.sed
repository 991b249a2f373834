# walker: found stuck at 1 in the take of a found level
s/wire take = in_search & found_valid & found & walker_enable;/wire take = in_search \& found_valid \& 1'b1 \& walker_enable;/
