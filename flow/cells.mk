# CELLS
# Scan flops replace DFFHQN after the floorplan, and DFFHQx4 has no scan twin. Flops and clock gates stay LVT, the
# first Vt, and the platform already bars the weakest sizes.
FLOW_VT = LVT RVT SLVT
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL

# The 1,228.8 MHz grade also bars the full adder cell. Its sum output took 75 to 140 ps on the failing paths of the
# grade's first placement, where the adders built of simple cells met 813.8 ps (run 023).
GRADE_DONT_USE = $(FLOW_DONT_USE) FAx1*
