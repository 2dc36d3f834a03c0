# SPEF with every resistance and capacitance scaled by 1.5

/^\*D_NET/ { $3 = $3 * 1.5 }
/^\*(CAP|RES)/ { section = 1; print; next }
/^\*END/ { section = 0 }
section && $1 ~ /^[0-9]+$/ { $NF = $NF * 1.5 }
{ print }
