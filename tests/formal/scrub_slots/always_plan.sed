s/^module evcat_quad_scheduler #(/module evcat_quad_scheduler_every #(/
s/\.go       (plan_go),/.go       (1'b1),/
