#############################################
Run record S1: sign-off checks before routing
#############################################

The sign-off checks that need no routed layout were run on a placement of
the current flow (variant ``verify``, commit c428ccd, the same settings and
figures as P10), with the database standing in for the final one
(``-D results=...``). The command was

.. code-block:: text

   signoff run signoff/chest.toml --only crossings,structure -D results=build/p10
   signoff run signoff/chest.toml --only size,equiv,rtl,gatesim -D results=build/p10

The first crossing run listed 573 unlisted crossings, grouped into the
reset pins, the request and acknowledge synchronizers of the three
handshakes, and their held data. Each group is now listed under
``[[crossing]]`` with its scheme and reason, and the two low APB address
bits under ``[[allow]]``. The results are below.

===========  =========================  ==============================================
Check        Result                     Note
===========  =========================  ==============================================
structure    pass, 7 of 7               2 listed unread inputs (``apb_paddr[1:0]``)
crossings    pass, 10 of 10             shift mode only shifts chains, not searched
size         pass, 2 of 2               64,738 synthesized cells
equiv        pass, 6 of 6               compared with ``scan_en`` = 0
rtl          pass, 7 of 7               2 of 18,907 points rest on 20,000 random cycles
gatesim      pass, 22 of 22             eleven runs, both netlists, four starts each
===========  =========================  ==============================================

The two points that rest on random cycles are bits 207 and 208 of the
apply crossing's held data. An earlier placement (P10) could not be read
back at all, because the scan-enable buffers had their nets' names; the
stitch script now names them apart (commit c428ccd).
