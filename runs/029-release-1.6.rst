Release 1.6: one make signoff from a clean checkout of 3b3f681
==============================================================

Release 1.6 is commit 3b3f681. We cloned it into a fresh folder, made
``build/`` an empty folder under ``/var/cache``, and ran ``make signoff`` once.
The RTL is that of release 1.5 (run 028). Against that release the bench
checks the round-robin bounds of the slices' picks in all eight slices and
adds group steps for the response pick, the specification states the credit
pool's question bound for the two-level round robin, the top's port
constraints and scan settings changed in their comments only, and the plan's
split by unit comes from ``make unit-split``.

The comments are inputs of the top's stamps, so every stage of the top ran
again. Before the run, a build of 31d4515 (the same layout inputs as 3b3f681)
on this machine gave the same slack as run 028 at both levels, and whole
sign-off runs of it passed with the record check at 21 of 21 and 22 of 22.
The final DEFs of both levels in this run are byte for byte those of that
build. The landing check at 3b3f681 passed all seven steps in 20 min 52 s
beside this run.

.. list-table::
   :header-rows: 1

   * - part
     - start (UTC)
     - duration
   * - slice, RTL to GDS and its views
     - 21:36:07
     - 1 min 25 s
   * - slice sign-off run, beside the top's RTL to GDS
     - 21:37:32
     - 18 min 57 s
   * - top sign-off run
     - 21:56:29
     - 42 min 51 s
   * - own checks
     - 22:39:20
     - 53 s
   * - in all
     -
     - 1 h 4 min 7 s

The verdict lines::

    SIGNOFF PASS rnf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_rnf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS
    clock_tree: PASS
    layout_targets: PASS
    scan_shift: PASS
    reset_sim: PASS

The top's record check passed on all 22 of its figures and the slice's on
all 21.

The slice's mutants were caught 30 times in 30 and 19 times in 20, with the
early clock gate of an entry's first response slot surviving as before.
The top's were caught 28 times in 30 and 20 times in 20. Release 1.5's
survivor in slice 1's response pick was caught by ``backpressure``::

    0,all,caught,test=backpressure,"rtl/rnf_entry_arbiter.v:28: u_slice1.u_response_pick.group_request[1] stuck at 0 in 'bits & mask', ..."

and the two lost resets (``ack_sent`` and ``dispatch``) survived as before.

The bench's runs took 41 s in the slice's run, beside the top's layout, and
46 s in the top's. Every figure of both levels equals run 028's
(setup +126.0 and +4.3 ps, hold +8.1 and +5.2 ps, engine power 525.9 mW, top
drop 1.59% on VDD and 1.41% on VSS, global route 1 and 4 tracks over the
reserve).
