Flow timing against sign-off
============================

The flow's own timing of the final layout (``make timing``, one session
for each mode and corner) was compared with sign-off's
(``signoff run --only slack,electrical``) on the same DEF. Before the fix
the flow read the routed chip up to 4.4 ns worse than sign-off, and its
final report showed -0.35 ns on the bound from ``rst_n`` to the reset
bypass multiplexers, which sign-off met with 4.4 ns to spare. Layout
``timing-2`` was built with the scripts of ``d743d19``, layout ``timing-4``
with those of ``ea9e256``; both have the RTL of ``9fa1ae9``. Layout
``timing-3`` is identical to ``timing-4`` (same DEF).

Causes
------

The nets between the ports and their pads have no routed wire, only the
port's pin on the bond pad, the bond pad and the pad's own pin, which
overlap. The router's extraction prices the metal of those pins as wire,
1.62 pF a pad. Sign-off's extraction writes no parasitics for these nets,
so it times them with the pad's pin load alone:

.. code-block:: text

   flow      Net tx_mute  Pin capacitance: 0.1947-0.2440  Wire capacitance: 1.6199
             *D_NET *123 1.61992   tx_mute 0.378863   *75232:pad 0.93336   *75572:pad 0.307702
   sign-off  no D_NET for tx_mute;  2  232.7840  0.3080  0.2463  2.7165 v rst_n (in)

Behind the board driver of the constraints (``sg13g2_buf_4``) this made
every input port 2.1 ns slow with a 2.9 ns slew, where sign-off finds
0.25 ns. The clock port is one of them, so the mean clock arrival, from
which the asynchronous inputs count, rose from 2.47 to 4.26 ns at slow.
Sign-off times ``rst_n`` to ``u_adc_reset.u_bypass.u_mux/A1`` from that
mean arrival (2.47 ns), through the port (0.25 ns) and the pad (0.82 ns),
and meets the 10 ns bound with 4.42 ns. On a falling edge the flow added
1.8 ns at the reference, 1.6 ns at the port and 1.5 ns in the pad, whose
delay grows with the 2.3 ns edge that the port hands it (2.30 against
0.80 ns), and missed by 0.35 ns.

Two smaller causes remained once the ports agreed. The flow read the
kit's own cell Liberty (revision 0.1.4), sign-off the copy in the flow
platform (0.1.3), whose tables and pin loads differ: the longest paths at
the fast corner moved by 0.2 ns. And the flow extracted at the rules'
nominal capacitance for both corners, with 2 ohm vias, where sign-off
scales capacitance by 1.12 at slow and 0.88 at fast and gives a via cut
20 ohm, as the LEF does.

Fix
---

``flow/setup.tcl`` reads the platform's cell Liberty, scales the rules'
capacitance to the corner that is loaded, and writes the port-to-pad nets
as a SPEF of bare nets, which ``extract_for_timing`` reads over every
extraction (``tools/pnr_hooks.tcl``). The routed repair extracts again on
its own between rounds, so ``repair_on_routes`` wraps the extraction for
the call; each extraction in its log is followed by ``port nets: 60 read
bare``. Extraction takes its resistance from the LEF.

The extra hold asked of the inputs in shift (-2.3 ns at slow, -1.3 ns at
fast) and the four delay cells before each mute and fault synchronizer
rested on the slow pads, and are removed. On layout ``timing-2`` they had
done harm: hold repair at slow had strung twelve ``dlygate4sd3`` cells in
front of the synchronizers, and sign-off failed the one-cycle bound of
``pa_fault``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.1851 ns (at least 0), pa_fault to u_core.u_output_control.u_pin_sync.meta[1]$_DFF_PN0_/D; 2 of 14287 endpoints miss, by 2.25 ns in all

Without them sign-off passes hold in every mode and corner (``timing-4``),
and the synchronizer inputs keep 0.34 ns of hold at fast and 0.87 ns at
slow in shift. The layout has 896 hold cells, 205 fewer.

Setup repair on the routed chip now runs two rounds without the repair of
electrical limits. The second round had stopped the router with an
internal error (LPN-0009) while it chased the only pins past their limits,
the output pads' outside pins into the board's 8 pF, which sign-off lists
apart; ``tools/README.rst`` gives the message. With the ports read bare,
the routed chip has 1.16 ns of register-to-register setup slack at slow,
so the repair changes nothing, and the stage ends on the RF DAC outputs at
0.03 ns, which sign-off confirms at 0.031 ns.

Results
-------

Worst slack of each mode and corner, flow against sign-off on the same
layout (``bist`` equals ``func``):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flow before (``timing-2``)
     - Sign-off (``timing-2``)
     - Flow after (``timing-4``)
     - Sign-off (``timing-4``)
   * - func, slow, setup
     - -4.39
     - -1.185
     - 0.030
     - 0.031
   * - func, slow, hold
     - 0.22
     - 0.240
     - 0.250
     - 0.242
   * - func, fast, setup
     - 1.85
     - 1.861
     - 1.863
     - 1.860
   * - func, fast, hold
     - 0.03
     - 0.033
     - 0.057
     - 0.059
   * - shift, slow, setup
     - -1.14
     - 1.914
     - 1.822
     - 1.813
   * - shift, slow, hold
     - 0.22
     - 0.240
     - 0.250
     - 0.242
   * - shift, fast, setup
     - 5.33
     - 6.614
     - 6.633
     - 6.617
   * - shift, fast, hold
     - 0.07
     - 0.033
     - 0.064
     - 0.075

After the fix every worst slack lies within 17 ps of sign-off's. Some
matched paths of ``timing-4`` (ns):

.. code-block:: text

   mode  corner  endpoint                                               sign-off   flow
   func  slow    rfdac_data[6] (output setup)                              0.0310   0.0299
   func  slow    u_adc_reset.u_bypass.u_mux/A1 (from rst_n, bound)         4.8210   4.8219
   func  slow    u_capref.u_macro/B_BIST_DIN[14] (hold)                    0.2416   0.2504
   func  fast    rfdac_data[10] (output hold)                              0.0593   0.0569
   func  fast    u_table1.u_macro/A_BIST_WEN (hold)                        0.0747   0.0773
   shift slow    adc_sclk (output setup)                                   1.8127   1.8223
   func  slow    u_pin_sync.meta[0]/D (from tx_mute, bound)                4.7621   4.6913

Over the 25 worst endpoints of each mode, corner and check, the largest
difference was 45 ps (shift, slow, setup, at ``envdac_data[1]`` with 20 ns of slack). Sign-off's
constraint checks on layout ``timing-4``
(``--only sdc,constrained,exceptions,clocks,crossings``, run
``timing-4-constraints``) passed: sdc 32 of 32, constrained 26 of 26,
exceptions 3 of 3, clocks 39 of 39 and crossings 14 of 14. The
constraints themselves were not changed.

What is open or unchecked
-------------------------

Away from the worst paths the flow is more pessimistic than sign-off. On
every fifth endpoint of sign-off's slack list (about 2,860 per check),
setup at slow differs by -17 ps on average and by more than 25 ps at
about 600 endpoints, up to 0.36 ns on the carry chains of the first
CORDIC stages (``g_pair[0]``), which have 2.7 ns of slack. Read with
sign-off's own SPEF the flow's timer still differs there by 0.26 ns, so
the rest lies in the timer's delay calculation, not in extraction; the
two extractions also differ by 3.7% in total capacitance, which was not
corrected. Hold differs by 6 ps on average, with 17 to 67 endpoints per
check beyond 25 ps in either direction; the flow's hold margin of 0.03 ns
covers the worst-path differences seen here (up to 23 ps optimistic).

The typical corner was timed by sign-off only. Synthesis still reads the
kit's own Liberty. Whether a second repair round that repairs setup also
stops the router is unknown, because setup was met and no such round ran.
The Makefile does not list ``tools/pnr_hooks.tcl`` among the stages'
inputs, so a change to the hooks alone does not rerun the stages.
