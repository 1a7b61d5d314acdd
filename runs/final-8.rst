Closure run final-8 of release 1.6, stopped by the partition's frozen table
===========================================================================

One ``make signoff`` call in a clean checkout of commit 9d58ef2, with
``build/`` a link to an empty folder and ``THREADS=4``, started at 03:48 UTC
on 2026-12-23. It rebuilt releases 1.0 to 1.5, and each passed its check
against its recorded content. The benches of releases 1.0 to 1.5 passed. Then
the sign-off of ``sdn_plane-fix`` failed, and with it the top's, whose levels
check reads the partition's run.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 7 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL sdn_plane-fix (not signed off): 26 passed; failed: frozen, goals;
     not applicable: lock, antenna, rebuilt, levels, faults, record

Release 1.6 changes only the top, and its partition configuration named
release 1.5's partition DEF both as the layout and as the frozen table's
start. Sign-off refuses such a table, and the goals on cells then had no
figure. Every other check of the partition passed. The checkout lay in a
folder without the lead's lock beside it, so the lock check had nothing to
compare (not applicable). A link to the lock was added to the folder before
the top's run, and ``signoff lock`` in the checkout gave LOCK PASS (0 of 187
locked files missing or changed).

The fix (commit 67671fe) takes the frozen table and the goals on cells out
of ``signoff/sdn_plane-fix.toml``. The partition's layout is release 1.5's
file, which ``make release-1.5-check`` holds to its recorded content in the
same run. The closure run final-9 was started from a clean checkout of that
commit (``runs/final-9.rst``). Release 1.6's own checks in final-8 ran on
after the failed step and are not counted.
