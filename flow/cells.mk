# CELLS
# Scan flops replace DFFHQN after the floorplan, and DFFHQx4 has no scan twin. Flops and clock gates stay LVT, the
# first Vt, and the platform already bars the weakest sizes.
FLOW_VT = LVT RVT SLVT
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
