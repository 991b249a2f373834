# Give the name of a hold buffer to every other plain buffer of the top's DEF, in its component and in its nets
/^COMPONENTS/ { in_components = 1 }
/^END COMPONENTS/ { in_components = 0 }
in_components && $1 == "-" && $3 ~ /^BUF/ && $2 !~ /^hold/ && ++count % 2 == 0 { renamed[$2] = "hold_fault_" count }
in_components && $1 == "-" && ($2 in renamed) { $2 = renamed[$2] }
!in_components && /^ *\( / {
    for (field = 1; field <= NF; field++) {
        if ($field == "(" && ($(field + 1) in renamed)) { $(field + 1) = renamed[$(field + 1)] }
    }
}
{ print }
