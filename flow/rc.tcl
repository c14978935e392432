# Signal wire model of the placement estimates
#
# Sourced after the platform's setRC.tcl. The platform's signal wire comes
# from a correlation on other designs. On every tenth signal net of run 11's
# routed layout (8,536 nets), the extracted wire capacitance was 1.106 times
# the placement estimate in total (0.96 for nets under 2 um of bounding box,
# 1.19 over 50 um), and the extracted resistance 1.26 to 1.68 times for nets
# of 5 um and more, since the estimate leaves out vias and detours. Run 11's
# worst setup path lost 86 ps in its data path between the estimate and the
# extraction, most of it in the nets of one high-fanout select.
set_wire_rc -signal -resistance [expr {1.5 * 3.23151e-2}] -capacitance [expr {1.1 * 1.73323e-1}]
#
# The placement stage keeps the platform's model: in a trial of run 12 its
# timing-driven global placement with this model inserted 7,464 virtual
# buffers (40% of the cell area) and the legalised wire grew from 598,231 to
# 767,024 um, with setup at -212.8 ps after the placement's repair against
# -30.7 ps. From the setup repair after placement on, every stage uses it.
