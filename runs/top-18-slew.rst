top-18: slew pins of the routed base database
=============================================

Every load pin over its slew limit (320 ps, the Liberty's) on top-18's
routed base database, before the ECO, in the func mode at SS, from ``make
top-slew-report`` (flow/scripts/top_slew_report.tcl and
scripts/slew_layers.py). The extracted slew comes from the final report's
parasitics, which sign-off's extraction repeats with the kit's one set of
rules; the estimate is global route's (``estimate_parasitics
-global_routing`` on 5_1_grt.odb, the database on which global route's
repair judged slew). Lengths are in um by layer, as routed (the DEF) and
as global route left them (its guides). TT and FF were not read here.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 5 17 17 7

   * - pin
     - net
     - driver
     - loads
     - routed, um by layer
     - guided, um by layer
     - slew estimate / extracted (ps)
   * - ``u_merge/place14076/A``
     - ``out_data[527]``
     - ``u_chain2/out_data[15] (csm_chain)``
     - 1
     - 182.0 [M3:0.2 M4:0.1 M5:30.8 M6:150.9]
     - 182.4 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:31.4 M6:151.1]
     - 242.8 / 380.2
   * - ``u_merge/place14667/A``
     - ``out_data[35]``
     - ``u_chain0/out_data[35] (csm_chain)``
     - 1
     - 175.9 [M3:0.1 M4:0.0 M5:33.5 M6:142.2]
     - 176.1 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:33.6 M6:142.5]
     - 243.3 / 354.6
   * - ``wire9759/A``
     - ``net13305``
     - ``place13306/Y (BUFx2_ASAP7_75t_L)``
     - 1
     - 131.3 [M2:3.7 M3:123.6 M4:4.1]
     - 132.2 [M1:0.0 M2:4.0 M3:123.7 M4:4.6]
     - 215.6 / 350.4
   * - ``u_merge/place14659/A``
     - ``out_data[42]``
     - ``u_chain0/out_data[42] (csm_chain)``
     - 1
     - 188.8 [M2:0.2 M3:0.1 M4:0.0 M5:28.7 M6:159.8]
     - 188.7 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:29.1 M6:159.6]
     - 255.3 / 346.3
   * - ``u_merge/place13872/A``
     - ``out_noise[39]``
     - ``u_chain2/out_noise[7] (csm_chain)``
     - 1
     - 165.3 [M3:0.1 M4:0.0 M5:14.1 M6:151.1]
     - 165.9 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:14.8 M6:151.1]
     - 213.5 / 346.2
   * - ``u_merge/place13968/A``
     - ``out_data[538]``
     - ``u_chain2/out_data[26] (csm_chain)``
     - 1
     - 176.2 [M3:0.1 M4:0.0 M5:30.9 M6:145.1]
     - 176.7 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:31.4 M6:145.3]
     - 231.0 / 345.6
   * - ``u_merge/place13875/A``
     - ``out_noise[36]``
     - ``u_chain2/out_noise[4] (csm_chain)``
     - 1
     - 185.7 [M3:0.2 M4:0.4 M5:18.1 M6:167.0]
     - 185.8 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:18.8 M6:167.0]
     - 244.2 / 344.3
   * - ``scan_out_buffer_12/Y``
     - ``scan_out[12]``
     - ``scan_out_buffer_12/Y (BUFx2_ASAP7_75t_L)``
     - 0
     - 171.2 [M3:0.2 M4:2.3 M5:142.8 M6:25.9]
     - 171.6 [M1:0.0 M2:0.0 M3:0.0 M4:2.3 M5:143.1 M6:26.2]
     - 195.5 / 343.0
   * - ``wire10673/A``
     - ``fe1_data[56]``
     - ``fe1_data[56] (port)``
     - 1
     - 200.3 [M3:0.0 M4:26.2 M5:37.6 M6:136.4]
     - 200.6 [M1:0.0 M2:0.0 M3:0.0 M4:26.2 M5:38.2 M6:136.2]
     - 227.8 / 333.4
   * - ``scan_out_buffer_2/Y``
     - ``scan_out[2]``
     - ``scan_out_buffer_2/Y (BUFx2_ASAP7_75t_L)``
     - 0
     - 168.5 [M3:0.2 M4:2.7 M5:165.6]
     - 168.7 [M1:0.0 M2:0.0 M3:0.0 M4:2.9 M5:165.9]
     - 187.8 / 328.7
   * - ``u_merge/place14594/A``
     - ``out_noise[0]``
     - ``u_chain0/out_noise[0] (csm_chain)``
     - 1
     - 186.8 [M3:0.2 M4:5.3 M5:32.7 M6:148.7]
     - 187.0 [M1:0.0 M2:0.0 M3:0.0 M4:5.1 M5:33.1 M6:148.8]
     - 250.2 / 327.3
   * - ``u_merge/place14796/A``
     - ``out_data[14]``
     - ``u_chain0/out_data[14] (csm_chain)``
     - 1
     - 173.5 [M2:0.1 M3:0.1 M4:0.6 M5:29.5 M6:143.2]
     - 172.7 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:29.6 M6:143.1]
     - 226.5 / 327.0
   * - ``u_merge/place13870/A``
     - ``out_noise[41]``
     - ``u_chain2/out_noise[9] (csm_chain)``
     - 1
     - 174.0 [M3:0.0 M4:0.4 M5:33.1 M6:140.5]
     - 174.4 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:33.6 M6:140.8]
     - 228.8 / 326.3
   * - ``scan_out_buffer_20/Y``
     - ``scan_out[20]``
     - ``scan_out_buffer_20/Y (BUFx2_ASAP7_75t_L)``
     - 0
     - 167.1 [M3:13.5 M4:10.1 M5:143.5]
     - 166.4 [M1:0.0 M2:0.0 M3:13.1 M4:10.3 M5:143.1]
     - 189.6 / 325.6
   * - ``u_merge/place13927/A``
     - ``out_data[575]``
     - ``u_chain2/out_data[63] (csm_chain)``
     - 1
     - 179.1 [M3:0.0 M4:0.0 M5:19.5 M6:159.6]
     - 179.5 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:19.9 M6:159.6]
     - 232.5 / 325.6
   * - ``u_merge/place14585/A``
     - ``out_noise[3]``
     - ``u_chain0/out_noise[3] (csm_chain)``
     - 1
     - 187.2 [M3:0.1 M4:0.7 M5:20.7 M6:165.7]
     - 187.0 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:21.1 M6:165.9]
     - 246.9 / 325.4
   * - ``u_ingress/_4319_/A``
     - ``u_ingress/_0613_``
     - ``u_ingress/g_chain[3].facing_data[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)``
     - 2
     - 95.0 [M2:64.5 M3:30.4]
     - 95.2 [M1:0.0 M2:64.4 M3:30.8]
     - 251.3 / 323.7
   * - ``wire9748/A``
     - ``net13324``
     - ``place13325/Y (BUFx2_ASAP7_75t_L)``
     - 1
     - 137.0 [M2:3.7 M3:129.0 M4:4.3]
     - 136.2 [M1:0.0 M2:3.4 M3:128.8 M4:4.0]
     - 226.7 / 323.4
   * - ``u_merge/place13998/A``
     - ``out_data[534]``
     - ``u_chain2/out_data[22] (csm_chain)``
     - 1
     - 181.5 [M3:0.3 M4:0.0 M5:31.4 M6:149.7]
     - 181.8 [M1:0.0 M2:0.0 M3:0.0 M4:0.0 M5:31.9 M6:149.9]
     - 239.4 / 321.5
   * - ``u_profile/g_lane[0].u_sum/_380_/A``
     - ``u_profile/g_lane[0].u_sum/_096_``
     - ``u_profile/g_lane[0].u_sum/_376_/Y (AND2x2_ASAP7_75t_L)``
     - 2
     - 157.3 [M2:2.1 M3:66.7 M4:13.4 M5:75.1]
     - 155.6 [M1:0.0 M2:0.0 M3:66.1 M4:14.2 M5:75.2]
     - 261.0 / 320.6
   * - ``u_profile/g_lane[0].u_sum/_405_/C``
     - ``u_profile/g_lane[0].u_sum/_096_``
     - ``u_profile/g_lane[0].u_sum/_376_/Y (AND2x2_ASAP7_75t_L)``
     - 2
     - 157.3 [M2:2.1 M3:66.7 M4:13.4 M5:75.1]
     - 155.6 [M1:0.0 M2:0.0 M3:66.1 M4:14.2 M5:75.2]
     - 260.9 / 320.5

Cause
-----

The routed wire of each pin has the guide's length and layers to within
a micron: detailed routing kept global route's assignment, and the
buffers stand where repair put them. The difference is the wire's RC. The
extracted total capacitance of these nets is 20% to 37% above what the
platform's per-layer figures (``set_layer_rc``, the kit flow's fit over
other designs) give for the same lengths: ``out_data[527]`` 44.0 fF
against 31.9 fF of wire, ``out_data[35]`` 40.8 fF against 30.8 fF,
``net13324`` (129 um of M3) 25.7 fF against 21.4 fF and
``u_ingress/_0613_`` 22.1 fF against 16.6 fF. These are long wires in the
spine's dense corridors, where coupling to neighbours adds to the
capacitance that the fit assumes. The slew at the far end of a wire-bound
net grows with that RC, so global route's repair, which aimed at 270 ps,
left 21 pins from 320.5 to 380.2 ps once extracted. The partition's nets,
shorter and less crowded, read their extracted slew within a few percent
of the estimate (median 0.95 of it over 79,645 load pins above 30 ps).

Most of the 21 pins are the first wire of an output stream of the west
pair (``u_chain0`` and ``u_chain2`` ``out_data`` and ``out_noise``),
about 180 um of M5 and M6 from the partition's pin to the first repair
buffer of the merge, driven by the partition's own output stage (driver
slew 270 to 304 ps). The others are scan ``scan_out`` buffers (BUFx2) to
their ports, two repair buffers' M3 wires, an input port's wire and a
scan flop's 95 um of M2 and M3.

Fix
---

In this build the ECO repairs them on the extracted parasitics (the func
round, then the pins round): a driver that has a larger drive of the same
cell is sized up until every load meets 290 ps, and a partition pin, an
input port or a scan flop, which cannot be sized, gets a BUFx8 beside its
pin, so that its own weak stage meets a short wire. The func round sized
32 drivers and buffered 31 pins, and left three nets over 290 ps (two
BUFx24 drivers at 296.2 and 292.9 ps, both under 320 ps, and the scan
flop at 323.7 ps, which the pins round buffers). Each round is timed
again in every mode at both corners and refused if it loses setup or hold
or adds a slew pin.

The fix at the cause for later builds is the wire model of the repair
stages: per-layer resistance and capacitance for the top taken from the
extraction of a routed top, in place of the platform's fit, so that
global route's repair sees the extracted slew. It changes the repair of
placement, the tree and global route, and was not tried in this build.
