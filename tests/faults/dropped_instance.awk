# Drop the 1,000th logic cell of u_shard2 from the flat netlist, with all its connections
/^ [A-Za-z0-9_]+ \\u_shard2\/[^ ]+ +\(/ && !/^ (FILLER|TAPCELL)/ {
    count++
    if (count == 1000) {
        dropping = 1
    }
}
dropping {
    if (/\);$/) {
        dropping = 0
    }
    next
}
{ print }
