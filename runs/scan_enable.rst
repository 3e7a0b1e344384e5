=======================
Scan enable in sign-off
=======================

Up to release 1.3 both shift SDCs held ``scan_en`` at 1 by case analysis and
both functional SDCs at 0. A constant from case analysis removes every timing
path from its port, so the 16 ns and 0 ns input delays of the shift
constraints never applied, and no setup or hold check started at
``scan_en`` in any sign-off mode or corner. At the top that left the port, its
trunk and repair buffers, the scan enables of the top's scan flops, the test
enables of its clock gates and the four partition ``scan_en`` pins untimed.
Only the partition's flow SDC (``jmem_bank_func.sdc``) and the top's flow SDC
(``flow/top/flow.sdc``) left the pin free, so the flows repaired its hold
against the functional clock, but sign-off never judged it.

Since ``a8a21fc`` the shift SDCs of both levels hold only ``test_mode`` by
case analysis and keep ``scan_en`` an input with the 16 ns / 0 ns budget of
every port. The functional SDCs still hold it at 0, which is how the block is
operated. The flows are unchanged: they already repaired the pin's hold, and
the top's hold step and ECO run one session for each sign-off SDC, the shift
SDC included.

Partition
=========

The partition built at ``80cefce`` (``make bank-gds``) was timed in OpenSTA
on its final database and SPEF with ``jmem_bank_shift.sdc``, one corner a
session, reporting only the paths that start at ``scan_en`` (a scratch
script, not committed). The worst setup ends at a clock gate's test enable,
and the worst hold at a scan flop's SCE pin::

   slow  max  u_port/u_entry1_gate/u_icg_channel0/SCE  40.24  20.92  19.32 (MET)
   slow  min  u_port/capture_data[255]$_DFF_P_/SCE      2.09   2.78   0.69 (MET)
   fast  max  u_port/u_entry1_gate/u_icg_channel0/SCE  40.01  17.92  22.09 (MET)
   fast  min  u_pred/stage[8]$_SDFF_PP0_/SCE            0.86   1.08   0.22 (MET)

The scan enable's setup path is now the partition's worst shift setup path:
sign-off's shift setup slack at the slow corner is +19.319 ns (``signoff run
signoff/jmem_bank.toml`` on the same build, every check passed but
``record``). Its timed endpoints are 13,038 against release 1.3's 10,956.
