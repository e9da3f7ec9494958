# rxa_rst_n must arrive 25 ps earlier before rxclk_a: every value of that check grows by 25 ps
/^    pin\("rxa_rst_n"\)/ {
    pin = 1
}
pin && /^    }$/ {
    pin = 0
}
pin && /^      timing\(\)/ {
    arc = ""
}
pin && /related_pin : "rxclk_a";/ {
    arc = 1
}
pin && arc && /_constraint\(/ {
    table = 1
}
pin && table && /^        }$/ {
    table = 0
}
pin && arc && table && /"/ {
    done = ""
    rest = $0
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
        done = done substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 25)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = done rest
}
{
    print
}
