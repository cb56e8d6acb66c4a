# The platform's RC with every Metal1 to Metal5 and wire capacitance times factor
/^set_(layer|wire)_rc/ && ($0 ~ /-layer Metal[1-5] / || $0 ~ /^set_wire_rc/) {
    for (i = 1; i < NF; i++) {
        if ($i == "-capacitance") {
            $(i + 1) = sprintf("%.6g", $(i + 1) * factor)
        }
    }
}
{ print }
