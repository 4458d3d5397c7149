Equivalence of the top
======================

The top's own equivalence run (``make top-equiv``) compares the routed netlist with the RTL, the
tiles and SRAMs as black boxes at their pins and scan held off (``scan_en`` and ``scan_mode`` at
0). It ended inconclusive, and sign-off's rtl check of the final top left three registers of
``u_event_buffer.u_sram_0.address_q`` undecided. Both now pass. The netlists were written from
``build/top/13_eco.odb`` and ``build/top/12_route.odb`` with the flow's own netlist script.

The equivalence run
-------------------

The reference holds an x where ``u_cand_in`` reads its input store, which has 7 entries behind a
3-bit read pointer, at entry 7. The pointer wraps at 6 and never reaches 7 from reset, but the job
asked the netlist to agree whatever that x holds, from any power-up. On the synthesized netlist the
checker names the cause directly::

    diagnosis: points that differ, with registers paired by name or behaviour (514):
        _3415_[0]:data, _3416_[0]:data, _3417_[0]:data, _3417_[1]:data and 510 more
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

These 514 points are ``head_sop``, ``head_eop`` and ``head_data`` of ``u_cand_in``. On the routed
netlist the same job searched for 10 minutes and found no relation. The fix (d873ff1) lets an x of
the RTL take any value where the reference's findings name one, as sign-off's rtl check does. The
tile's findings name no x, so its job is unchanged. The routed top is then proved in 20 to 30 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0,
    scan_mode=0; ... golden_x: dont_care (an x in the golden may be any value); control_rule: off

The checker pairs the registers by the names of the synthesis ladder, and layout keeps every
synthesized register name (12,814 of them, plus the 37 lockup latches of the stitch), so no pairing
of our own was needed. A strict one-to-one claim was tried and cannot be had. With
``registers: paired`` every scan flop reads as the complement of its RTL register (the cells hold
the inverse of D), and with ``polarity: either``, which needs plain controls, the job is refused::

    Verdict: REJECTED (exit 3): candidate-controls-not-plain u_mbist.u_start_sync.q$_DFF_PN0_:preset
    does not come from one input that is no clock ..., or from the end of one synchronizer ...

The clear comes through the scan bypass cell of the reset synchronizer, which the RTL instantiates.

The check was seen to fail on two copies of the routed netlist with one gate changed, each with
exit 1. In the first, the NAND2 ``_52603_`` that forms the next ``address_q[5]`` of all eight SRAMs
became an AND2 (``Found difference for PO: u_event_buffer.u_sram_0.u_macro.addr_in[5]``). In the
second, the AO32 ``_49760_`` ahead of ``u_cand_in.head_data[0]``, inside the logic where an x may now
take any value, became an AOI32 (``Found difference for PO: u_tile_0.chain_in_token[72]``).

================================ ================= ===================================== =========
netlist and job                  build/equiv       verdict                               time
================================ ================= ===================================== =========
synthesized, x must agree        ``top_try1``      INCONCLUSIVE (exit 2), 514 points     378 s
synthesized, x any value         ``top_try4``      EQUIVALENT (exit 0)                   10 s
routed 13_eco, x must agree      ``top_try7``      INCONCLUSIVE (exit 2)                 598 s
routed 13_eco, fix of d873ff1    ``top_try12``     EQUIVALENT (exit 0)                   20 s
routed 12_route, same fix        ``top_try9``      EQUIVALENT (exit 0)                   30 s
synthesized, registers paired    ``top_try2``      INCONCLUSIVE (exit 2), complements    60 s
synthesized, paired, polarity    ``top_try3``      REJECTED (exit 3), controls           20 s
13_eco, AND2 for NAND2           ``top_try10``     NOT-EQUIVALENT (exit 1)               30 s
13_eco, AOI32 for AO32           ``top_try11``     NOT-EQUIVALENT (exit 1)               30 s
================================ ================= ===================================== =========

Sign-off's rtl check
--------------------

Layout did not copy, rename or re-feed these registers. The final netlist holds exactly the
synthesized registers by name (12,685 scan flops, 128 flops with asynchronous controls, one clock
gate) and the 37 lockup latches, so the timing repair's register copying made no copy. Each SRAM's
``addr_in`` bit is driven through buffers and one inverter from its own ``address_q`` bit, every
``SE`` pin comes from ``scan_en``, and each ``address_q`` output feeds only its SRAM and the next
scan input. The eight SRAMs' ``address_q`` bits share one next-state logic, in which the ECO stage
added only a hold buffer. Sign-off's equiv check had already paired all 12,814 registers with the
synthesized netlist.

The undecided registers came from the check's configuration. Stitching feeds the tiles' 32
``scan_in`` pins from lockup latches, where the RTL feeds them from the ``scan_in`` ports, and the
check counted these as differences elsewhere, beside which it does not settle undecided points.
Commit e75983d holds ``u_tile_*/scan_in`` at 0 in the ``[[inserted]]`` entry. Run on the same
final layout, the check goes from failing to passing:

================================= =========================================== ===================
configuration                     registers                                   macro inputs
================================= =========================================== ===================
before e75983d                    3 of 12,814 undecided, "with differences    32 of 6,208 differ
                                  elsewhere" (``address_q[5]`` to ``[7]``)
e75983d, rows removed (5cdff21)   12,814 of 12,814 proved, ``PASS rtl``,      6,208 of 6,208
                                  6 of 6 items
================================= =========================================== ===================

Under the current configuration the registers and macro items also passed on the layouts after
placement, placement repair and routing, so no stage of the flow is at fault. The rows ``top-equiv`` and
``top:rtl:registers`` left ``signoff/pending`` in 5cdff21.

What was not run
----------------

``make top-equiv`` was not run in its own folder, since the working tree's flow scripts are newer
than the top's databases and make would lay out the top again. The run went through the same
``equivalence`` function with the arguments of ``top-equiv`` on netlists written from the databases.
CI's step, from a clean clone and within its 30 minutes, was not run. That entry 7 of the input
store is never read from reset rests on the RTL's pointer logic, not on a proof of the checker, and
the other x values of the reference (defaults of parallel cases) take any value as well. Glitches
and crossings are not checked by this job. The row ``top:rtl:macros`` no longer matches a failure
(sign-off says so), and sign-off's whole run of the top was not repeated.
