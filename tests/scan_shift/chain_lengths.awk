# ==============================================================================
# chain_lengths.awk : chain lengths for the shift test
# ==============================================================================

# awk -v chains=8 -f chain_lengths.awk SCAN_REPORT NETLIST
# Prints one plusarg a chain. Fails on a line of the report that it cannot
# read, a missing or repeated chain, or a chain total that differs from the
# scan flip-flops of the netlist. Spare flip-flops stand apart from every
# chain, with their inputs tied, so they are left out.

FNR == NR && /^chain [0-9]+ +[0-9]+ flops / {
    if ($2 in length_of) {
        print "chain_lengths: chain " $2 " listed twice" > "/dev/stderr"
        failed = 1
    }
    length_of[$2] = $3
    listed += $3
    next
}

FNR == NR && /^synchronizer first stages kept off chain ends: [0-9]+$/ {
    next
}

FNR == NR && !/^[ \t]*$/ {
    print "chain_lengths: unread report line: " $0 > "/dev/stderr"
    failed = 1
    next
}

FNR == NR {
    next
}

# Scan flip-flops of the netlist, with and without enable
/^ *sky130_fd_sc_hd__se?df[a-z]*_[0-9]+ / {
    scan_flops++
}

/^ *sky130_fd_sc_hd__e?df[a-z]*_[0-9]+ +spare_/ {
    next
}

/^ *sky130_fd_sc_hd__e?df[a-z]*_[0-9]+ / {
    plain_flops++
}

END {
    for (chain = 0; chain < chains; chain++) {
        if (!(chain in length_of) || length_of[chain] < 1) {
            print "chain_lengths: no length for chain " chain > "/dev/stderr"
            failed = 1
        }
    }
    if (length(length_of) != chains) {
        print "chain_lengths: " length(length_of) " chains listed, " chains " expected" > "/dev/stderr"
        failed = 1
    }
    if (listed != scan_flops) {
        print "chain_lengths: chains hold " listed + 0 " flops, the netlist has " scan_flops + 0 " scan flops" > "/dev/stderr"
        failed = 1
    }
    if (plain_flops > 0) {
        print "chain_lengths: " plain_flops " flops of the netlist have no scan input" > "/dev/stderr"
        failed = 1
    }
    if (failed)
        exit 1
    for (chain = 0; chain < chains; chain++)
        printf "+length%d=%d\n", chain, length_of[chain]
}
