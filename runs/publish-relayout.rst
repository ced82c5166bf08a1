Stream through a publish, bank clock advance and flat hold
=========================================================

The transform's loop repair (commit 2d607b0) stopped the stream at every
Kalman publish, and the layout made after it lost flat timing's hold and
three banks' clock advance. The transform was mended (commit ed09b07) and
both levels laid out again from synthesis with two flow changes (commit
6e4aa76), at eight threads.

Publish stall
-------------

No beat entered the transform between a publish and the state switch, and
the switch waited about ten cycles for the engine. The bench's new
workload segment (commit 80ce1f5), five measurements applied one at a time
in the sustained workload, showed it at the pins::

   FIGURE updates_clusters_per_kcycle 1995.6
   update 1: window's last pixel at cycle 20356, LOOP_LAST 122, first record with it map line 16 beat 186, waits map 11 pixels 11 11 11 11

Beats now go on with the old state until the switch, which takes back only
the unsent beats. A first version of that passed four updates and waited
six cycles at the fifth, whose switch came five beats before the end of a
map line: the next line then waited for the engine to work out its new
offsets. A run of the transform alone, one publish in every cycle of a
window of 150, then found two more waits, at a line that begins in the
cycle of the publish and at a switch whose line ends in the cycle after
arming. Each has its mend in the transform's notes. On lines of 20 beats
and more every publish position now costs exactly one cycle; lines of 12
beats cost 10 to 12.

.. list-table::
   :header-rows: 1

   * - transform
     - records per 1,000 cycles with updates
     - wait at each publish
     - fiducial loop (largest)
     - line latency
   * - before the mend (commit bc738df)
     - 1,995.6
     - 11
     - 123
     - 280
   * - old beats until the switch only
     - 1,999.2
     - 1, 1, 1, 1, 6
     - 123
     - 275
   * - switch set kept, engine's second line in four steps (ed09b07)
     - 1,999.6
     - 1
     - 129
     - 272

Bank clock advance
------------------

On the routed partition the registers that read banks 1 and 2 hang below
their capture clock gates, whose subtrees route long wires on small
inverters: 0.94 ns from the gate on six levels, against 0.49 ns on four
for bank 3. Bank 0's chain was tapped 570 um from its tree net's driver and
reached the pin at 0.735 ns. The tap step now runs before the timing ECO,
sizes up the subtree below a gate once, starts a moved chain beside its new
net's driver, and moves the earliest registers to later leaves where only
the fast corner misses. Figures are `make check-sram-advance` on the final
partition unless marked, in ns:

.. list-table::
   :header-rows: 1

   * - run
     - bank 0 slow
     - bank 1 slow
     - bank 2 slow
     - least fast
   * - flow of commit 7661508
     - 0.732 to 0.972
     - 0.870 to 1.365
     - 0.885 to 1.354
     - 0.308 (bank 0)
   * - subtree sizing and chain start, before the ECO
     - 0.870 to 1.111
     - 0.857 to 1.097
     - 0.889 to 1.200
     - 0.367 (bank 1)
   * - and the request address on later leaves (6e4aa76)
     - 0.870 to 1.111
     - 0.856 to 1.097
     - 0.887 to 1.201
     - 0.372 (bank 1)

Bank 2 misses by 0.001 ns. Its registers spread 0.314 ns, the fast
corner's least asks for about 0.86 ns at the slow corner, and the smallest
step of its chain, one buffer size on the last stage, moves the pin 0.024
ns at the fast corner. The timing ECO after the tap step moved its last
registers 0.007 ns later. Four more trials were dropped, each read by the
tap step before the ECO: a second sizing of the subtree (bank 2 to 1.258
ns), the last registers on earlier leaves of their gate (1.239 ns), their
leaf cells sized up (1.215 ns), and an aim 0.02 ns inside the window
(1.205 ns). Moving the last buffer of the chain back along its run changed
the pin by 0.003 ns, since the wire only shifts between stages. The tap
step's two-corner reading of a gated group came out up to 0.024 ns later
than the check's single-corner one after the ECO, which was not traced.

Input hold at the top
---------------------

The top's route ECO repairs with both corners loaded. Timed with the fast
corner alone, as sign-off and flat timing take it, the top of the flow of
commit 7661508 read the input registers' hold 0.023 ns worse::

   u_cmap_fifo.input_data[101]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    0.984    0.961   -0.023 (VIOLATED)

Inputs 0.05 ns earlier in the flow's constraints met flat hold (+0.009 ns)
but took 3,069 hold buffers, 2.68% of the top's cell area. The ECO now
runs a second pass with the fast corner alone (`ECO_FAST_HOLD_MARGIN_TOP`,
0.005 ns). On the old top it inserted 39 buffers at 37 ends. On the new top
the fast corner alone read hold +0.022 ns, and the pass kept no hold
buffer.

.. list-table::
   :header-rows: 1

   * - top
     - flat hold, fast, func and shift
     - flat setup, slow, func
     - hold buffers
   * - flow of commit 7661508
     - -0.021 ns at 26 ends
     - +0.016 ns
     - 1,499, 1.23%
   * - inputs 0.05 ns earlier in the flow
     - +0.009 ns
     - +0.046 ns
     - 3,069, 2.68%
   * - fast-corner pass (6e4aa76)
     - +0.019 ns
     - +0.030 ns
     - 1,254, 1.04%
   * - and the sign-off repairs below (825863d)
     - +0.008 ns
     - +0.030 ns
     - 1,254, 1.04%

Top sign-off repairs
--------------------

The whole sign-off of the top at commit daeb84a failed two items besides
``record`` and ``levels``::

   FAIL  electrical   18 of 19 items passed, 265 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: pix3_tvalid
   FAIL  slack        44 of 45 items passed, 267 s
         fail setup/func/slow_1p08V_125C: -0.001858 ns (at least 0), u_merger.g_channel[1].count[1]$_DFF_PP0_/Q to u_cmap_fifo.u_bank0.u_macro/B_MEN; 1 of 14259 endpoints miss, by 0.001858 ns in all

The placement's repair had folded pix3_tvalid's input buffer into the
nand2 behind it. The enable path runs through eight inverters on wires of
95 to 144 fF, which the ECO's nominal extraction read at +0.263 ns, 0.265
ns better than sign-off. The top's route ECO now buffers every input port
that meets logic other than a buffer or an inverter before it repairs
(nine ports, and one more in the fast-corner pass), and aims 0.3 ns above
setup instead of 0.2 (commits 28b6528 and 825863d). The path then read
+0.418 ns in the flow.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - flow setup
     - flow hold
   * - partition (6e4aa76)
     - 48,329
     - 652,143 um2
     - +0.030 ns
     - +0.051 ns
   * - top (6e4aa76)
     - 65,025
     - 983,530 um2
     - +0.151 ns
     - +0.013 ns
   * - top (825863d)
     - 65,099
     - 984,361 um2
     - +0.142 ns
     - +0.014 ns

The top's starting utilization is 65.1% with the transform's 210 new
flops, listed in `signoff/pending`.
