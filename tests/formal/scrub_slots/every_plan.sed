s/^module evcat_quad_scheduler #(/module evcat_quad_scheduler_every #(/
s/assign plan_go = admit | ((read_phase != 3'd0) \& (read_phase <= 3'd5));/assign plan_go = admit | (read_phase != 3'd0);/
