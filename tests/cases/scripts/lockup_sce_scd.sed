/cell (sg13g2_sdfrbpq_1)/,/test_cell/s/next_state : "(SCE\*SCD)+(!SCE\*D)"/next_state : "SCD+(!SCE*D)"/
