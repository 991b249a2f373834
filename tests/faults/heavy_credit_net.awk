# Multiply the capacitance of one net of a SPEF file by 1000
BEGIN { factor = 1000 }
/^\*D_NET / { inside = ($2 == "event_credit"); if (inside) { $3 = $3 * factor } }
inside && /^\*CAP/ { capacitance = 1 }
inside && /^\*(RES|END)/ { capacitance = 0 }
inside && capacitance && NF == 3 && $1 ~ /^[0-9]+$/ { $3 = $3 * factor }
{ print }
