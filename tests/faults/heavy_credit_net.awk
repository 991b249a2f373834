# Multiply the capacitance of one net of a SPEF file by 20000
# The net is found by its name or by its index in the name map.
BEGIN { factor = 20000; target = "event_credit"; index_name = "" }
/^\*NAME_MAP/ { in_map = 1 }
in_map && NF == 2 && $2 == target { index_name = $1 }
/^\*D_NET / { in_map = 0; inside = ($2 == target || ($2 == index_name && index_name != "")); if (inside) { $3 = $3 * factor } }
inside && /^\*CAP/ { capacitance = 1 }
inside && /^\*(RES|END)/ { capacitance = 0 }
inside && capacitance && NF == 3 && $1 ~ /^[0-9]+$/ { $3 = $3 * factor }
{ print }
