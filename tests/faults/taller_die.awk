# Make the die one row (0.54 um) taller
/^DIEAREA / { $8 = $8 + 540; found = 1 }
{ print }
END { if (!found) exit 1 }
