BEGIN {
    FS = "\t"
}

FNR == 1 {
    session = FILENAME
    sub(/.*\//, "", session)
    sub(/\.summary$/, "", session)
    sessions[++count] = session
    split(session, part, "_")
    verdict[session] = "FAIL, no verdict"
}

$1 == "group" {
    groups[++group_rows] = sprintf("%-8s %-6s %-6s %-14s %9s %10s %8s", part[1], part[2], $2, $3, $4, $5, $6)
}

$1 == "boundary" {
    key = session SUBSEP $2 SUBSEP $3
    if (!(key in seen)) {
        seen[key] = 1
        boundary_keys[++boundary_rows] = key
    }
    if ($4 == "input") {
        inward[key] = $5
    } else {
        outward[key] = $5
    }
}

$1 == "annotation" {
    nets[session] = $2
}

$1 == "unclocked" {
    unclocked[session] = $2
}

$1 == "scan_enable_held" {
    scan[session] = sprintf(", SE held on %s of %s scan flops", $2, $3)
}

$1 == "seconds" {
    seconds[session] = $2
}

$1 == "verdict" {
    verdict[session] = $2 ($3 == "" ? "" : ", " $3)
}

END {
    printf "\nFlat timing of tpf_top, %s parasitics, slack in ps\n\n", kind
    printf "%-8s %-6s %-6s %-14s %9s %10s %8s\n", "corner", "mode", "check", "path group", "worst", "total", "failing"
    for (i = 1; i <= group_rows; i++) {
        print groups[i]
    }

    printf "\n%-8s %-6s %-6s %-9s %9s %9s\n", "corner", "mode", "check", "partition", "inward", "outward"
    for (i = 1; i <= boundary_rows; i++) {
        split(boundary_keys[i], field, SUBSEP)
        split(field[1], part, "_")
        printf "%-8s %-6s %-6s %-9s %9s %9s\n", part[1], part[2], field[2], field[3], \
            inward[boundary_keys[i]], outward[boundary_keys[i]]
    }

    printf "\n"
    passed = 0
    wanted = (kind == "estimated") ? "ESTIMATE" : "PASS"
    for (i = 1; i <= count; i++) {
        session = sessions[i]
        printf "%-14s nets without parasitics %s, unclocked clock pins %s%s, %s s: %s\n", session, \
            nets[session], unclocked[session], scan[session], seconds[session], verdict[session]
        if (verdict[session] == wanted) {
            passed++
        }
    }
    if (count == sessions_expected && passed == count) {
        printf "flat-timing: %s, %d sessions\n", wanted, count
        exit 0
    }
    printf "flat-timing: FAIL, %d of %d sessions failed\n", sessions_expected - passed, sessions_expected
    exit 1
}
