top-views-1
===========

The hand-off now carries an abstract and timing views of ``asrc_top``, and
SPEF at each of sign-off's three corners for both levels. The views were
written from the signed-off top of ``top-signoff-1`` in the same way as the
partition's, one corner a session, from the functional SDC without the slow
library's driving cell. Each session reads the partition's LEF and its
Liberty view of the same corner, and sign-off's extraction of that corner.
The build ran on copies of both routed levels and of sign-off's output, taken
before the levels were rebuilt.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - ``asrc_top`` LEF abstract
     - not built
     - 3,832.8 um by 1,115.1 um, 384 signal pins, ``VDD`` and ``VSS`` on
       TopMetal2 (19 straps each), obstructions over the outline on Metal1
       to TopMetal1
   * - ``asrc_top`` Liberty
     - not built
     - slow, typ and fast, each with the mean clock arrivals of its corner
   * - SPEF, both levels
     - the flow's nominal extraction only
     - sign-off's files at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
   * - Scan chains
     - none
     - 8 chains (1,584 flops) in the partition, 47 (10,175 flops) in the
       top, traced through the netlists
   * - Manifest
     - none
     - size and SHA-256 of every file, checked after it is written

Sign-off extracts once with the kit's rules, which hold a single RC model,
and writes each corner with the wire capacitance scaled in the SPEF's unit
line (``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typ and ``0.88 PF`` at
fast). The router's ``extract_parasitics`` would give only the nominal
corner, so sign-off's files are handed over unchanged. The target first
checks that sign-off's report says ``PASS`` and that the DEF, GDS and
partition views it judged have the same SHA-256 as the files handed over.
The views' own measurement of the mean clock arrivals agrees with sign-off's
figures to 0.5 ps (``core_clk`` at slow: 2.7306 ns against 2.7311 ns).

The abstract writer obstructs every layer in use over the whole outline,
TopMetal2 included, although that layer holds only the 38 supply straps,
which are pins. The chip joins them on TopMetal2 at their ends, 15.36 um
inside the west and east edges, so the TopMetal2 obstruction is taken out of
the abstract after it is written, and the check fails if it is there.

Timing through the views
------------------------

A wrapper that holds one instance of the view was timed at each corner with
the chip-side budgets, and its worst slack in each port group compared with
sign-off's timing tables of the functional mode. Input budgets count from
the reference register's late arrival for setup and its early arrival for
hold, as sign-off counts them, and output budgets from the mean arrival. The
differences, view minus sign-off, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow setup
     - Slow hold
     - Typ setup
     - Typ hold
     - Fast setup
     - Fast hold
   * - Converter inputs
     - -0.011
     - -0.014
     - -0.008
     - -0.010
     - -0.006
     - -0.006
   * - Equalizer outputs
     - +0.030
     - +0.003
     - +0.012
     - -0.001
     - +0.002
     - -0.003
   * - Register inputs
     - +0.002
     - -0.008
     - +0.000
     - -0.008
     - -0.001
     - -0.008
   * - Register outputs
     - +0.027
     - +0.038
     - +0.013
     - +0.025
     - +0.006
     - +0.016
   * - Scan inputs
     - -0.051
     - -0.079
     - -0.026
     - -0.036
     - -0.030
     - -0.034
   * - Scan outputs
     - +0.072
     - +0.003
     - +0.038
     - -0.001
     - +0.019
     - -0.004
   * - Raw resets (not bounded)
     - +0.261
     -
     - +0.110
     -
     - +0.035
     -

The check fails above 0.1 ns. Beyond the model's own error, two effects
account for the differences. Sign-off times the top's cells with the flow
platform's copy of the kit's Liberty (revision 0.1.3), while synthesis,
layout and both levels' views use the kit's own (0.1.4). On the same layout
and SPEF the two give different slack on the same path:

.. code-block:: text

   scan_in[0]        setup  hold    (slow)
   kit 0.1.4         3.262  0.765
   platform 0.1.3    3.321  0.824
   sign-off          3.321  0.823

A slow view written with sign-off's copy of the library brought the inputs
within 18 ps of sign-off, which is the model's own error. Sign-off also
credits an output budget with the clock path that its reference register
shares with the launching register, which a view cannot do. With the same
library this left the outputs from +0.027 to +0.113 ns at slow, the most on
``scan_out[41]``. Its register hangs on the other half of the ``core_clk``
tree from the reference register and gets 0.168 ns of credit, against
0.212 ns for ``eq_valid``. Today the two effects partly cancel, and the
worst group lies 21 ps inside the bound. If the flow took sign-off's copy
of the library, the scan outputs would read +0.113 ns at slow, and the
bound on outputs would have to allow for the credit.

The raw resets are tabulated but not bounded, because their 4.0 ns bound
ignores clock latency, which the view folds into its setup time at the pin
(as in ``top-flat-1``). The flat timing over both levels counts the budgets
from the mean of both levels' registers, so its port figures differ by
design, for example the equalizer hold at fast of 0.075 ns flat against
0.210 ns at sign-off and 0.206 ns through the view.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - slow Liberty without ``eq_valid``
     - ``no pin eq_valid in the view``, ``eq_valid has setup slack at
       sign-off and no path through the view``
   * - slow view given as the fast one
     - ``the view is at 1.08 V and 125.0 C``, and every group exceeded,
       the equalizer setup by 2.27 ns
   * - LEF without its Metal3 obstruction
     - ``Metal3 is not obstructed over the whole outline``
   * - LEF as the writer leaves it
     - ``TopMetal2 is obstructed, where the chip must reach the pins``
   * - top GDS with the partition cell emptied
     - ``asrc_stream lacks the layout of 57 cells of its netlist``
   * - manifest with one checksum changed, a file added, one removed
     - ``checksum differs from the manifest``, ``not in the manifest``,
       ``missing``
   * - sign-off report with another DEF checksum, or a ``FAIL`` verdict
     - ``changed since the sign-off run``, ``verdict FAIL``
   * - partition chain with two flops swapped, or a wrong length
     - ``shifts from ...``, ``214 flops listed, length 213``

Open points
-----------

The views model the functional mode only, like the partition's, so scan
shift at the chip level is not covered by them. The view writer warns that it
leaves out exceptions with ``-to``, which here are only the top's internal
crossings. The SDC files source sign-off's arrival helper from
``/opt/signoff/sdc.tcl``, which integration must provide, or replace with
the arrivals in the views' tables. The measured skew schedule rests on the
flow's nominal extraction at the slow corner, not on sign-off's scaled one.
The make target was run against the copies, not against the rebuilt levels.

The whole hand-off took 80 to 100 s on four cores, of which the three view
sessions took about 10, 20 and 20 s, the three wrapper runs under a second
each and the view and GDS check 8 s. The flat clock arrivals that the target
rebuilds take another 129 s.
