ECO 2 equivalence
=================

``make DESIGN=sse_top eco2-equivalence``, and the same with ``GRADE=f1100``, proves the ECO's routed top (``build/flow/sse_top$(GRADE_SUFFIX)/eco2/results/6_final.odb``) equal to the patched RTL in ``build/eco2/src``. The tiles and the SRAMs are hardened macros at the top, so both sides keep them as black boxes and compare them at their pins. Their module names (``sse_tile`` and ``fakeram7_256x256``) come from the macro list of the top's design description, and the SRAM's pins from its Liberty view, since the RTL has no module for it. Both clocks are named, ``scan_en`` is held at 0 and the scan outputs are taken off both sides. The candidate also loses its taps and fillers, which are 10,739 and 1,311,457 cells of the release's routed top. The whole top goes through in one run, in about a minute or less for a design that passes, so it is not split into units.

Three more targets run the same check on other inputs, which were there before the ECO's database was, and show that the check can fail:

* ``eco2-equivalence-frozen``, the release's routed top (ECO 1's final database) against the release's RTL, which must pass;
* ``eco2-equivalence-synth``, the patched synthesized netlist against the patched RTL, which must pass;
* ``eco2-equivalence-bad``, the release's routed top against the patched RTL, which must fail. The two differ in the six error counters, and the target passes only if the check ends with a difference and every difference that it reports lies in bits 79 to 32 of ``fres_data``, where a status beat carries those counters.

Every check takes the stages of both syntheses, the patched and the frozen, as hints, because the ECO's netlist is the frozen netlist with the patched synthesis' cones copied in.

Runs
----

Run ``eco2-equivalence-fbf0cab`` made the figures below at commit fbf0cab, with ``-o`` and the path of each grade's routed database, so that make did not try to rebuild the layout stages behind it. The databases and both syntheses were copies of the ECO 2 working build. Make's time covers the reference, the candidate netlist and the check, and the check's own time is from its report.

.. list-table::
   :header-rows: 1

   * - Target
     - Grade
     - Result
     - Make, s
     - Check, s
   * - ``eco2-equivalence-frozen``
     - 1.0 GHz
     - equivalent, exit 0
     - 46.7
     - 43.7
   * - ``eco2-equivalence-synth``
     - 1.0 GHz
     - equivalent, exit 0
     - 17.4
     - 15.3
   * - ``eco2-equivalence-bad``
     - 1.0 GHz
     - not equivalent, exit 1, at ``fres_data[40]``, so the target passes
     - 112.2
     - 108.7
   * - ``eco2-equivalence-frozen``
     - f1100
     - equivalent, exit 0
     - 63.0
     - 59.6
   * - ``eco2-equivalence-synth``
     - f1100
     - equivalent, exit 0
     - 19.5
     - 16.7
   * - ``eco2-equivalence-bad``
     - f1100
     - not equivalent, exit 1, at ``fres_data[40]``, so the target passes
     - 106.2
     - 102.5
   * - ``eco2-equivalence``
     - both
     - fails in the candidate netlist step, since the ECO's database is missing
     - \-
     - \-

Each passing run compared 200 outputs and 4,348 pins of the 20 macros, and proved the designs equal with the registers free, which means without pairing them one to one. The frozen top has 14,976 registers on both sides and the patched synthesis 14,933, which is 43 fewer, the 48 removed counter bits less the 5 added increments. The check's last line of every run is kept in the tools notes (*Tools*, section ECO 2 equivalence runs). On the bad input the check found the first difference at ``fres_data[40]``, the lowest bit of ``unknown_opcodes``, in frame 2702 of its trace. Peak memory was 1.3 to 1.5 GB with 4 threads.

The target for the bad input was itself seen to fail twice, at commit fbf0cab with helper rules given to make beside the Makefile. On the patched synthesis, which is equal to the patched RTL, it stopped because the check had found no difference. With ``fres_data\[8[0-9]\]`` as the expected bits, it stopped at ``fres_data[40]`` as a difference outside them. CI's equivalence of the placed tile, which the same tool layer runs, passed again in 8 s.

Decisions on the way
--------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Tried
     - Result on the release's routed top, 1.0 GHz
   * - Guard against glitches and clock crossings
     - on, with both clocks
     - no answer (exit 2) after 748 s, so the top's checks run without it
   * - Hints
     - the patched synthesis' stages alone
     - no answer (exit 2) after 781 s
   * - Hints
     - the patched and the frozen synthesis' stages
     - equivalent in 42 s, as in the runs above
   * - Hints
     - the frozen synthesis' stages alone
     - equivalent in 13 s

Without that guard, glitches on clocks and resets and the crossings between ``core_clk`` and ``fab_clk`` are not checked. The synthesized netlist carries its scan outputs, so it is read into the router with the cells' and the macros' LEF and Liberty views and written out again without them.

The ECO's layout
----------------

``make DESIGN=sse_top eco2-equivalence`` and the same with ``GRADE=f1100`` ran on the ECO stage's routed databases as steps of ``make signoff``: both grades in the working build of commit 0d95e72 (run ``make-signoff-0d95e72``), and the f1100 grade again in ``make-signoff-1d5ee22`` from a clean checkout. Both grades' ECO tops were proved equal to the patched RTL, with the registers free, in 49 s at 1.0 GHz and 26 s at f1100 of make's time in the working build, and the f1100 grade's again in 34 s in ``make-signoff-1d5ee22``, whose 1.0 GHz step had not run when the release was committed. The ECO databases of the two builds are byte-identical. The check's closing lines are kept in the tools notes (*Tools*).

Not checked
-----------

The ECO's netlist mixes the frozen synthesis with cones from the patched one, and both syntheses' stages together gave an answer on it, as they did on the frozen netlist. The macros are compared only at their pins, so the tile's own equivalence stays with its own check. Glitches and clock crossings are left to sign-off's clock-domain crossing check.
