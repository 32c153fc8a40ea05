.. ===========================================================================
.. changes.rst  changes of the design and flow since release 1.0
.. ===========================================================================

=============================
Changes since release 1.0
=============================

The changes below lie between release 1.0 (commit 10f3b02) and the present
commit. The runs that led to each are recorded in *Sign-off runs*, sections
19 to 22, and in *Flow runs*.

.. table:: Changes since release 1.0

   =========  ==================================================================
   Commit     Change
   =========  ==================================================================
   04805ba    The add tracker's delivery register sees a DONE of the cycle in
              which it is loaded, so a core's next entry never takes the slot of
              its previous one (specification, section 2.4). A fast-path DONE
              always takes its bank's mark register, and a granted mark that it
              displaces waits in a skid register (section 2.7). The header
              ``rtl/oqm_config.vh`` gives ``ENTRIES_PER_BANK`` to the bank and
              the top, and the flow sets both levels from ``OQM_BANK_ENTRIES``.
              The testbench gains a directed case for each, and judges the
              release latency on every DONE that meets section 3.9 of the
              interface specification, in every run.
   ef742e4    The smoke bench's busy-outbox step reaches its state again.
   3d911d5    The top's bench list runs ``sweep`` (twelve runs).
   0ba1df0    The top's eco stage keeps 12 ps of setup and hold.
   bf0fbb7    The top's port nets are kept as ``buffer_ports`` leaves them.
   8e1f02e    A head's DONE that finds the bank's engine busy is released from
              its wait register, so the engine adds no cycle to its latency
              (specification, section 2.11; finding RF-04).
   1edb85f    The bank's add queue has eight places and takes up to six paid
              adds, so the work-add port seldom waits for one bank's credit
              (section 2.3; finding RF-02).
   2b4a863    The top's clock stage puts relays on gate feeds longer than 90 um,
              and its eco stage leaves the clock stage's cells alone.
   d42e9b7    The bank's overflow count selects between counts made ahead, so
              the engine's late leave stays off its carry chain.
   3b6c841    The testbench's ``latency`` run ends with the five cases of
              ``latency_corner``, four DONEs of four busy banks at one edge last.
   423128e    The top's eco stage takes input port paths under 35 ps to SLVT
              cells, since sign-off reads some of them up to 30 ps lower.
   058f2d9    The bank's searches for work and for heads that leave the bank
              start after the slot each group last gave (finding RF-05).
   3d4e0ae    The bank's group counts select between counts made ahead
              (finding RF-06).
   8cfd0a1    The top's clock stage aims the bank pins no later than 300 ps,
              and its eco stage steps the pins' own buffers towards 300 ps on
              the routed wires (finding RF-07).
   4142adb    One find-first a group in the searches, to save area.
   c2394b9    ``ENTRIES_PER_BANK`` is 800, so that the bank with the rotating
              searches keeps 64% utilization in its outline.
   07945bd    The search of leaving heads is built as the work search, and a
              pool grant goes to a head that it found ahead of a SWITCH mark.
   650e094    Each bank pin has a driver of its own in LVT.
   63c0ab2    The top's eco stage takes the paths that sign-off's timing read
              under 10 ps to SLVT (flow/vireo_oqm/eco_endpoints.txt, written by
              scripts/eco_endpoints.py).
   10f96be    The testbench's ``switch_storm`` run: SWITCH storms within banks
              0, 2 and 3; ``ordering`` ends with its cases.
   0838d17    ``switch_storm`` ends with moves out of bank 1 and back.
   156e501    ``switch_storm`` alone adds moves out of bank 0 and back.
   4b3e679    The top's global placement and its repair see the response
              ports 60 ps tighter than their budget (finding RF-08).
   0737438    The top's repair on global routes sees the response ports 60 ps
              and the input ports 35 ps tighter than their budgets.
   c66a605    The testbench's ``overflow`` run ends with a group count past
              three members in bank 0.
   4b99171    The eco stage's list of sign-off's misses comes from two
              sign-off runs of the build (scripts/eco_endpoints.py takes
              several).
   c465da8    The GDS of each level is written without dates, so an unchanged
              layout streams to the same bytes.
   later      Documents, records, pictures and signoff/pending.
   =========  ==================================================================
