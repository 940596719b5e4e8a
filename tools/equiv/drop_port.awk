# ==============================================================================
# drop_port.awk : turn one output port of a netlist's top into a wire
# ==============================================================================

# awk -v top=TOP -v port=NAME -f drop_port.awk IN.v > OUT.v

function drop(text,    pattern) {
    pattern = "[ \t\n]*\\\\?" port "[ \t\n]*"
    gsub("," pattern "\\)", ")", text)
    gsub(pattern ",", "", text)
    gsub("\\(" pattern "\\)", "()", text)
    return text
}

# Module header up to its closing parenthesis
$0 ~ "^[ \t]*module[ \t]+\\\\?" top "[ \t(]" { header = 1; inside = 1 }
header {
    line = line $0 "\n"
    if ($0 ~ /\);/) {
        printf "%s", drop(line)
        header = 0
        line = ""
    }
    next
}

# Declaration of the port in the top
inside && $0 ~ "^[ \t]*output[ \t].*[ \t]\\\\?" port "[ \t]*;" {
    sub(/output/, "wire")
    found = 1
}
inside && /^[ \t]*endmodule/ { inside = 0 }

{ print }

END {
    if (!found) {
        print "drop_port.awk: no output " port " in " top > "/dev/stderr"
        exit 1
    }
}
