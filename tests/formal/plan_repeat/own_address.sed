s/read_addr\[8\*b +: 8\] = admit ? first_addr\[8\*b +: 8\] : plan_addr\[8\*b +: 8\];/read_addr[8*b +: 8] = (admit \& ~plan_read[b]) ? first_addr[8*b +: 8] : plan_addr[8*b +: 8];/
