Router and sign-off extraction
==============================

The ECO stage repairs the routed database on the router's own extraction,
and sign-off judges it on an extraction of its own from the same rules file
(``rcx_patterns.rules``) with cut resistances set per via layer (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3). One SPEF serves all
three corners at sign-off. The router had been said to read hold misses of
up to -25 ps on clk_rx to clk_cfg paths that sign-off meets.

The extraction did not reach the timer
--------------------------------------

On the ECO layout of 6e5adee the router's ``extract_parasitics`` left the
timer on its earlier state: the tool reports that the extracted values are
used only once written and read back as SPEF. The ECO stage and the final
stage of every earlier layout therefore repaired and reported on timing with
no wire parasitics at all, and the -25 ps were from that state, not from the
extractor. Written and read back, the router's figures on that layout came
within +0.6 ps (median), +2.8 ps (99th percentile) and +7.6 ps (largest) of
sign-off's hold slacks, the largest on shift-mode outputs of rdc_n_data with
19 ps or more of slack. Setting the cut resistances in the router changed no
slack at all, so that step was dropped.

The flow now extracts, writes the SPEF and reads it back before each timing
report and repair of the ECO and final stages (``extract_wires`` in
``flow/load.tcl``), so the ECO repairs on extracted wires.

Measured difference on the present flow
---------------------------------------

``scripts/compare_extraction.tcl`` times one routed database twice in all
six scenes, once on the router's extraction and once on sign-off's SPEF, and
lists every endpoint within 100 ps of failing; ``scripts/compare_slacks.tcl``
compares the two lists endpoint by endpoint. The layout is the one that the
flow of this change built with an ECO hold margin of 8 ps, which sign-off's
trial run (``closure_trial``) extracted.

.. list-table:: Router slack less sign-off slack
   :header-rows: 1

   * - Check and endpoints
     - Endpoints
     - Median
     - 99th percentile
     - Range
   * - Hold, all within 100 ps
     - 134,835
     - +0.9 ps
     - +3.9 ps
     - -4.7 to +9.2 ps
   * - Hold, sign-off slack under 30 ps
     - 42,063
     - +0.6 ps
     - +2.8 ps
     - -1.7 to +5.9 ps
   * - Hold, sign-off slack under 15 ps
     - 1,773
     - +0.5 ps
     - +1.7 ps
     - -0.3 to +2.6 ps
   * - Setup, all within 100 ps
     - 19
     - -7.6 ps
     - -4.8 ps
     - -9.1 to -4.8 ps

The largest hold differences are on the ingress entry registers
(``u_rx_path.u_ingress.g_entry[3].stored_data``) in the capture mode. The
router's extraction gives 69,097 nets and sign-off's 69,002, all of
sign-off's among the router's. Net by net, the router's total capacitance is
higher: the median ratio is 1.14 (1st percentile 0.99, 99th 1.61), 131.9 pF
against 121.9 pF over all nets, and 1.18 on the 1,058 clock-tree nets. The
register clock arrivals differ by -2.7 to +3.2 ps (median -0.3 ps) over
14,687 registers. Both data and clock paths come out slower on the router's
figures, so setup is pessimistic and hold nearly cancels. Wire resistance
per net and via counts were not compared.

On the ports, the timing-model check (``abstract_check``) found the router's
figures 13.5 ps lower to 2.0 ps higher than sign-off's on input setup and
18.3 ps lower to 2.3 ps higher on output late slack, so the hand-off views
are now written on an extraction by the open extractor with sign-off's cut
resistances, whose SPEF equals sign-off's.

Margin of the ECO
-----------------

Where sign-off's hold slack is under 15 ps, the router never read more than
2.6 ps above it. The ECO's hold margin is therefore 3 ps on the router's
extracted figures: an endpoint that the router leaves at 3 ps or more keeps
positive slack at sign-off. It was 8 ps, taken from the largest difference
of 6e5adee's layout, and that cost 1,984 delay cells (``added_cells``).
Setup needs no margin, since the router is 4.8 ps or more pessimistic.

Not done: the ECO still works on the router's extraction, not sign-off's.
Running the open extractor inside the ECO stage, as the views do, would
remove the difference instead of covering it.
