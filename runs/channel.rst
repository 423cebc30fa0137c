Channel between the SRAM rows
=============================

Port 0 of all four memories of a group leaves through the channel between
the two SRAM rows and crosses the channel's mouth at the centre: 4 x (32
data in, 32 data out, 4 mask, 9 address, 2 control) = 316 nets, 335 with
their neighbours as placed. The plan gave the channel about 100 um.

=========  ===============================  =====================
channel    global route overflow (tracks)   worst spot
=========  ===============================  =====================
100 um     18,123                           192% at the mouth
149 um     4,985                            not recorded
197.56 um  929 (met1 639, met3 283)         100%
=========  ===============================  =====================

The first two rows are from the four-lane netlist, the last from the
three-lane one. Horizontal wires at the mouth run on met3 (about 1.32
tracks per um after the router's reserve) and partly on met1 (about 0.8
tracks per um), so the 335 buses need some 160 um, and the port register
strips along both macros take 22 um each. The channel was widened to
197.56 um, which keeps both rows on the 6.9 um routing grid, and the bands
shrank from about 140 um to 105 um, which their port 1 wiring (about 42
nets per memory) still fits.

The remaining 929 tracks of overflow are left for the clock-tree and
routing stages to clear. This changes the architecture's floorplan
figures, and the specification's Floorplan section now carries the new
sizes.
