# Drop spare cluster 0, its cells and its tie net, from a DEF, and correct the section counts
# Give the DEF twice: the first pass counts what is dropped.
FNR == 1 { pass++ }
$1 == "COMPONENTS" || $1 == "NETS" { section = $1 }
$1 == "-" { dropping = ($2 ~ /^spare_0_/) }
pass == 1 {
    if ($1 == "-" && dropping) dropped[section]++
    next
}
($1 == "COMPONENTS" || $1 == "NETS") && $3 == ";" { print $1, $2 - dropped[$1], ";"; next }
dropping { if ($0 ~ /;[ \t]*$/) dropping = 0; next }
{ print }
END { if (!dropped["COMPONENTS"]) exit 1 }
