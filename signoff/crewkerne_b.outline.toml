# Revision B's outline, shared by its releases

# outline: revision A's 2,113.92 um by 2,646.0 um less the east twentieth of
# its width, rounded to the 0.48 um site
[[goal]]
figure = "die_width_um"
max = 2008.22

[[goal]]
figure = "die_height_um"
min = 2646.0
max = 2646.0

[[goal]]
figure = "die_area_um2"
max = 5312745
