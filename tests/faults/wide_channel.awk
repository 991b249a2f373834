# Move the shards of the upper half of the die 2 um north
/^UNITS DISTANCE MICRONS/ { units = $4 }
/^DIEAREA/ { middle = $8 / 2 }
$1 == "-" && $3 == "shard" && ($5 == "PLACED" || $5 == "FIXED") && $8 > middle { $8 = $8 + 2 * units }
{ print }
