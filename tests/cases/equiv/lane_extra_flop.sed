s/^ sg13g2_sdfrbpq_1 spare_c0_sdfrbpq_1_0 (/ sg13g2_sdfrbpq_1 extra_sdfrbpq_1_0 (/
