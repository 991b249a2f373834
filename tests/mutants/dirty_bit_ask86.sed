# dirty_map: set term of ask level 86 (bit 342) inverted in the next map value
s/| (level_set & (level_set_index == i\[8:0\]));/| ((i == 342) ? ~(level_set \& (level_set_index == i[8:0])) : (level_set \& (level_set_index == i[8:0])));/
