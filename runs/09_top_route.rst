=================================
09 Top clock tree and global route
=================================

The top was taken through its clock tree and global route for the first
time, with the bank's views of run 07. Its global route is the review
item R8: the overflow and the congestion map around the buffers, read
before detailed routing.

Scan enable
===========

After the tree, setup repair stopped at -0.943 ns with 418 endpoints,
most of them scan enable pins (``SCE``) of the fabric and core
registers:

.. code-block:: text

   346* |  5 | 304 | 22 | 0 | 2 | +0.0% | -0.943 | -311.9 | -342.9 | 418 | u_ingest.write_data\[30\]$_DFFE_PP_/SCE

In the flow's ``implement`` mode ``scan_en`` was free and timed against
``core_clk`` from its 2.0 ns input budget, so its tree across the
3.4 mm die had 6.4 ns, and into the fabric registers the crossings'
8 ns bound applied as well. Sign-off times ``scan_en`` in shift mode
alone, against the 40 ns ``test_clk``. ``implement.sdc`` now gives it
four core periods for setup at the same hold edge, and 34.78 ns into
the fabric domain. After the tree the top then met setup (+0.002 ns)
and hold (+0.052 ns) on the placement's parasitics.

First global route
==================

The first global route did not converge: 15,101 gcells of overflow,
11,010 of them over the banks, where the router had spilled the wires
that the column could not hold.

.. code-block:: text

   Metal2          125533         79570           63.39%             1 /  3 / 6708
   Metal4          312012        152219           48.79%             0 /  3 / 5564
   Total          1437048        605070           42.11%             5 / 10 / 15101

Inside the column the overflow lay beside the buffers (y 300 to
600 um). The south banks' write, check and control pins (about 330 a
bank) lay on the part of their edge beside the buffers, and both
buffers faced the channel between them, so those nets and both buffers'
nets had to pass the buffers in the two 57 um gaps. That is the case of
R8, with more wires than the review counted: it counted the write-back
broadcast to the north banks but not the south banks' own pins.

Fix
===

* The bank's pins moved into one band at the north end of its edge
  (run 08), so every pin of a south bank lies above the buffers.
* Buffer 0 turned to face south (R0, pins down) and buffer 1 to face
  north (MX, pins up), so buffer 1's nets reach the logic directly and
  only buffer 0's and the bus's nets pass the gaps. The channel between
  the buffers lost its rows.

Global route then converged with no overflow:

.. code-block:: text

   Metal2          128165         72230           56.36%             0 /  0 /  0
   Metal4          317742        146574           46.13%             0 /  0 /  0
   TopMetal1        54526         16967           31.12%             0 /  0 /  0
   Total          1454618        478880           32.92%             0 /  0 /  0

``jpm_top_grt_usage.png`` is the usage map (horizontal layers left,
vertical right; white under 50%, blue to 80%, yellow to 95%, orange to
100%, red over). The banks are blocked and show orange. The gaps beside
the buffers and the column's middle reach yellow, and no gcell is over.
This route used the bank's views written from its placement, so its
timing is not kept; the top is placed again on the routed bank's views.
