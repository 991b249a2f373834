# Multiply the capacitance of one net of a SPEF file by 50
BEGIN { factor = 50 }
/^\*D_NET / { inside = ($2 == "clk"); if (inside) { $3 = $3 * factor } }
inside && /^\*CAP/ { capacitance = 1 }
inside && /^\*(RES|END)/ { capacitance = 0 }
inside && capacitance && NF == 3 && $1 ~ /^[0-9]+$/ { $3 = $3 * factor }
{ print }
