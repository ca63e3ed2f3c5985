Release 1.0
===========

This record holds the two steps that the release asks for: ``signoff run
--release`` on both levels, and one timed ``make signoff`` from a clean
checkout. Every figure names its run and the commit of the files it ran on.

Release bars on the recorded layouts
------------------------------------

Both runs were made on 2026-12-27 in the working checkout at commit
c855ec3, whose design, constraints and configuration are those of commit
ac07235, on the layouts that the README's targets table quotes: the
partition of commit 7ea9a20 and the top of run F after the ECO stage's
second round (flow of commit 79fd8eb), with that partition merged. Each run
had a folder of its own (``--out``) and did not record.

``signoff run signoff/l1d_way.toml --release -j 3 --out build/signoff/l1d_way-release``
(about 70 minutes; mutants 2,473 s):

::

    FAIL  mutants      1 of 2 items passed, 2473 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL l1d_way-func (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passes, as in the partition's recorded run. At a release
the extra benches (``[[extra_bench]]``: the SRAM upset and stuck-cell
benches of ``tests/inject``) do not count, and the bar on all modules is
85% in place of 26 of 30. The control draw passes (16 of 20 caught). Of the
ten survivors on all modules, eight are in the data code's syndrome,
locator and corrector, one is a BIST collar's fail register held at 0
and one the test-mode select of the odd check register. The design's
bench drives only the partition's ports; the recorded run's 30 of 30 comes
with the SRAM benches, which write upsets and stuck cells into the models
by physical row.

``signoff run signoff/l1d_top.toml --release -j 6 --out build/signoff/l1d_top-release``
(26 minutes; DRC 1,448 s):

::

    FAIL  electrical   36 of 37 items passed, 905 s
            fail port_buffers: 238 ports meet logic with no buffer or pad between: ls_req_addr[0], ...
    FAIL  mutants      1 of 2 items passed, 1550 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL l1d_top-func (not signed off): 30 passed; failed: mutants, electrical; not applicable: frozen, faults

The other 30 checks pass, ``rebuilt`` (the committed partition views
against a fresh build) and ``levels`` (the partition's run passes) among
them. The five survivors on all modules: a delay-line cell stuck at 0 and
the shift clock gate's input stuck at 1 (both act only in scan shift; in the RTL the partitions'
``scan_out`` pins are open and the top's ``scan_out`` is tied, since the
flow stitches the chains, so no port shows the shift clocks), a tag SRAM's
``A_BIST_MEN`` stuck at 1 (the kit's model ignores the pin), one SRAM
address bit inverted at every access and one BIST address bit inverted
(both seen only by the stuck-cell and upset benches, which write by
physical row). The control draw passes (17 of 20). Both failures were open
before these runs (rows ``l1d_top:electrical`` and ``mutants-release`` in
``signoff/pending``); at a release an open item fails.
