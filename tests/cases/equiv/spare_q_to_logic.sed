0,/^    \.A(_[0-9]*_),$/s//    .A(spare_c0_sdfrbpq_1_0_scan_q),/
