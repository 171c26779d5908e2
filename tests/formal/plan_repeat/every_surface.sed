s/^module evcat_quad_surface #(/module evcat_quad_surface_every #(/
s/^    evcat_quad_scheduler #(/    evcat_quad_scheduler_every #(/
