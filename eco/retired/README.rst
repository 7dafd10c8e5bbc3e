Retired patches
===============

Patches that no build step applies any more. Each is kept as it was when a
released layout was built from it, and runs only on the RTL of the commit
named here.

``d_stepping_rtl.patch``
   The D stepping's RTL change (level control's two-cycle level search and
   look-ahead of the level above, the bitmap bank's find-first that masks
   the row under load, and the register port's front end that waits for
   the acknowledge to fall), applied after ``eco/c_stepping_rtl.patch`` to
   the RTL of commit ea90688 (release 1.4). The RTL in ``rtl/`` holds the
   same change, so the D stepping's patched sources are unchanged without
   it.
