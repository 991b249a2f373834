# Put a signal wire one M5 track (0.048 um) beside the longest M5 wire of a net on a clock rule
# Give the DEF twice: the first pass finds the clock wire, the second adds the new wire to the first routed
# signal net, whose wiring spans more than one line.
FNR == 1 { pass++ }
pass == 1 && $1 == "-" { trunk = 0 }
pass == 1 && /NONDEFAULTRULE clock_(trunk|double)/ { trunk = 1 }
pass == 1 && trunk && match($0, /M5 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/) {
    split(substr($0, RSTART, RLENGTH), field, " ")
    span = field[8] - field[4]
    if (span < 0) span = -span
    if (span > best) { best = span; x = field[3]; low = field[4]; high = field[8] }
}
pass == 1 { next }
$1 == "-" { signal = 0 }
/\+ USE SIGNAL/ { signal = 1 }
{ print }
signal && !done && /^ *\+ ROUTED / && !/;$/ {
    printf "      NEW M5 ( %d %d ) ( * %d )\n", x + 48, low, high
    printf "clock_beside_signal: signal wire at x %d from y %d to %d\n", x + 48, low, high > "/dev/stderr"
    done = 1
}
END { if (!done || !best) exit 1 }
