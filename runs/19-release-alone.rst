Run 19: ``signoff run --release`` alone on run 17's build
=========================================================

Run 17's ``signoff run --release`` (``-j 4``) ran beside the ordinary
sign-off run of ``make signoff`` (``-j 10``) on the same build and gave
SIGNOFF FAIL on equiv and rtl, where the ordinary run passed both. Run 19 is
``signoff run signoff/harissa_idec.toml --release -j 8 --out
build/signoff/release_alone`` on run 17's build (2271c4e's flow inputs; the
checkout was 5f238be, whose RTL, constraints and sign-off configuration are
those of 2271c4e), with no other sign-off run on the machine, a 15-core
Intel Xeon at 2.00 GHz with 47 GB. Flow trials of up to 8 threads in all ran
beside it (load average about 14).

Verdict
-------

``SIGNOFF PASS harissa_idec: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, in 61 minutes::

  PASS  equiv        6 of 6 items passed, 2618 s
  PASS  mutants      2 of 2 items passed, 2638 s
  PASS  routing      6 of 6 items passed, 2745 s

The release bars hold on this build. The checks are those of the ordinary
run; the one more that passes is record, which at a release compares run
17's figures with ``runs/signoff.csv`` (all 17 within their bounds), where
the ordinary run writes them. The pending list holds bench_lanes8 and
check_clock_tree, the LANES = 8 bench and an own check, not sign-off checks.

What the three runs compared
----------------------------

The netlist that each run wrote from ``6_final.odb`` is the same file (MD5
equal, ``layout/final.v``), and each read the same synthesised
netlist with the same command.

.. list-table::
   :header-rows: 1

   * - Item
     - Ordinary run (run 17)
     - ``--release`` beside it (run 17)
     - ``--release`` alone (run 19)
   * - equiv: registers compared
     - 16,128, all proved
     - 16,119, 20 undecided (``u_packer.hdr_code_q[2..7]``,
       ``u_parser.dequant`` bits, ``req_length[6]``); 70 registers only in
       the final netlist (``u_recon.mb_done_info[10..]`` and others)
     - 16,128, all proved
   * - equiv: ABC conflict limit
     - 1,000
     - 1,000
     - 1,000
   * - rtl: RTL readings made
     - ``read_slang-written``, ``read_verilog-written``
     - those two and ``read_slang-optimised`` (``synth -run coarse:fine``,
       ``opt -full``)
     - ``read_slang-written``, ``read_verilog-written``
   * - rtl: ABC conflict limit in the last proof
     - 3,000
     - 100
     - 3,000
   * - rtl: registers compared
     - 16,201; 16,130 proved, 71 on 64 random runs
     - 15,590; in ``points.txt`` 681 "unmatched" and 1 "differs", which
       the report counts as 682 that differ; 575 RTL registers and 632
       netlist registers with no partner; 142 macro inputs "unmatched",
       reported as different
     - 16,201; 16,130 proved, 71 on 64 random runs (``points.txt`` equal to
       the ordinary run's)
   * - seconds, equiv / rtl
     - 2,057 / 3,296
     - 5,240 / 5,106
     - 2,618 / 3,624

So the two runs of run 17 did not compare the same things. Beside the
ordinary run, the release run's rtl check ended on a third reading of the
RTL, optimised, in which registers are merged and renamed (the alpha
unfilter's row and column stores, the transform's DC store's top bits), and
at a conflict limit of 100; the registers that it could not pair were
reported as different. Its equiv check paired 9 fewer registers and left
20 undecided. Alone, the release run made the same readings at the same
limits as the ordinary run and reached the same counts. The netlist does not
differ from the RTL, and no stage of the flow brings in a difference: the
fault was the two sign-off runs sharing the machine, and a verdict of
``--release`` is taken from a run of its own (``make release-check``). Why
the command chose another reading and a lower limit beside the other run is
not shown by its logs; the time each check took (5,240 s against 2,618 s for
equiv) is the only sign of it.
