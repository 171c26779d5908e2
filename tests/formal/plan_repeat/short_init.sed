s/if (init_addr == 8'd255)/if (init_addr == 8'd3)/
