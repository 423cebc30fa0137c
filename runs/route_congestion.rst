Congestion at the west channel
==============================

The placed block of place_3_lanes overflowed the global router by 929
tracks (met1 639, met3 283) with the planned layer adjustments (met1 0.45,
met2 0.35, met3 0.1, met4 0.1), and by 1,574 once the clock tree stood.
We read the congestion report by 50 um bins and counted the nets that
cross each channel.

- Nearly all of the overflow lay in the west channel, along the inner
  column (x 1,050 to 1,550 um, the whole channel height). The east channel
  had none, though the floorplan is symmetric.
- 336 nets crossed the west channel at x = 1,400 um, and 210 the east one
  at x = 3,750 um. The difference was the AHB path: the AHB pins lay over
  the whole west edge, so the slave sat at channel height and the fabric
  side of the bridge (hold_* and its buffers) was strung along the west
  channel to csr in the centre. Note that the two cuts are not mirror
  images (x = 1,400 is 112 um inside the west mouth, x = 3,750 is 214 um
  inside the east one), so the counts overstate the difference, which
  the AHB path (at most 88 nets) cannot explain alone.
- The port register strips along the inner column held 710 cells, 465 of
  them buffers from timing repair.

We placed the variants below from the same netlist and routed each
globally after detailed placement (planned adjustments).

====================================================  ========  ===================
placement                                             overflow  clk_core WNS (ns)
====================================================  ========  ===================
as committed                                          929       +0.484
mouth blockages 150 um deep at 20%                    993       +1.071
mouth blockages 250 um deep at 30%                    1,279     -0.344
AHB pins on the north part of the west edge           667       +0.038
AHB pins north, mouth blockages 150 um at 25%         551       -0.090
the same at placement density 0.35                    2,078     +0.448
AHB north, mouths 250 um at 25%, density 0.38         834       -0.223
====================================================  ========  ===================

A lower density spread the logic into the channel strips and made the
channel worse. Moving the AHB pins and the mouth blockages helped but left
about half of the overflow. What remained sat on met1 and met3 inside the
channel, which holds no cells in its middle and no supply wires on met3.
We therefore routed the clock-tree stage of the chosen placement with
smaller reserves.

=========================================  ========
adjustments met1 / met2 / met3 / met4      overflow
=========================================  ========
0.45 / 0.35 / 0.10 / 0.10                  767
0.25 / 0.30 / 0.05 / 0.05                  37
0.20 / 0.30 / 0.05 / 0.05                  6
0.30 / 0.30 / 0 / 0.05                     5
0.25 / 0.30 / 0 / 0.05                     1
0.20 / 0.30 / 0 / 0.05                     0
=========================================  ========

A reserve cut only inside the dense centre (set_global_routing_region_adjustment)
made things worse: the overflow moved to the channel mouths (197 tracks).

Fix
---

- The AHB pins, clk_fabric and rst_fabric_n take the west edge from the
  middle of the top SRAM row to the top of the core, so the slave and the
  bridge's fabric side stand at the west end of the north band, as the
  architecture places them.
- A partial blockage of 25%, 150 um deep, stands in front of each channel
  mouth during global placement (MOUTH_DEPTH, MOUTH_MAX_DENSITY).
- The global router keeps 20% of met1, 30% of met2, none of met3 and 5% of
  met4 (GRT_LAYER_ADJUSTMENTS).

The route stage then met zero overflow at its first global route
(met1 26.7%, met3 32.0% used). The detailed router finished in about
30 s with no violation, so the smaller reserve did not cost routing
time. The incremental route after repair at the global routes reported an
overflow of 52 tracks and rerouted them without stopping.

Not checked: the variants were each placed once, with one seed.
