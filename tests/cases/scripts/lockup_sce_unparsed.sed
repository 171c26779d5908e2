/cell (sg13g2_sdfrbpq_1)/,/test_cell/s/next_state : /next_state = /
