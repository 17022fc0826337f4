Run 054: extra DRC rules and the stricter antenna deck on the 2.2 top
=====================================================================

The kit's extra DRC rules and the stricter antenna deck, which ``make
signoff`` leaves out, on the 2.2 top's filled GDS. They ran on 2026-12-25 on
the working build of run 051, whose top GDS has MD5
01e4a05659c9574fdaf42f01a71c3407, the digest that release run 052 rebuilt.
Both targets ran with ``make -o build/baffin_doa/6_final.gds``, so that make
took the final GDS as it stood: a synthesis run again a few minutes earlier
had made the layout stages look out of date, and a first start of both
targets began to rebuild the layout in the working folder and was stopped
at its clock stage. The final DEF and GDS were left as they were
(same digests afterwards). The tile is release 2.1's, whose decks gave 0
markers (run 048).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Result
   * - ``make baffin_doa-drc-extra`` (862 rules and the density rules, on
       one core)
     - 10:50:49 to 11:09:48
     - 0 markers
   * - ``make baffin_doa-antenna-strict`` (31 rules)
     - 10:50:49 to 11:04:19
     - 0 markers

The lines are in ``runs/excerpts/054_decks.txt``.
