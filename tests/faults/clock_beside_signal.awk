# Put a signal wire one M5 track (0.048 um) beside every upright M5 wire of the clock net with the most of them
# Give the DEF twice: the first pass finds the clock wires, the second adds the new wires to the first routed
# signal net, whose wiring spans more than one line.
FNR == 1 { pass++ }
pass == 1 && $1 == "-" { net = $2; clock = 0 }
pass == 1 && /NONDEFAULTRULE clock_(trunk|double)/ { clock = 1 }
pass == 1 && clock && match($0, /M5 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/) {
    split(substr($0, RSTART, RLENGTH), field, " ")
    span = field[8] - field[4]
    if (span < 0) span = -span
    total[net] += span
    count[net]++
    segment[net, count[net]] = field[3] " " (field[4] < field[8] ? field[4] : field[8]) " " \
        (field[4] < field[8] ? field[8] : field[4])
}
pass == 1 { next }
FNR == 1 { for (name in total) if (total[name] > best) { best = total[name]; chosen = name } }
$1 == "-" { signal = 0 }
/\+ USE SIGNAL/ { signal = 1 }
{ print }
signal && !done && /^ *\+ ROUTED / && !/;$/ {
    for (index_ = 1; index_ <= count[chosen]; index_++) {
        split(segment[chosen, index_], wire, " ")
        printf "      NEW M5 ( %d %d ) ( * %d )\n", wire[1] + 48, wire[2], wire[3]
    }
    printf "clock_beside_signal: %d signal wires beside %s, %.1f um\n", count[chosen], chosen, best / 1000 > "/dev/stderr"
    done = 1
}
END { if (!done || !best) exit 1 }
