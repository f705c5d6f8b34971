..
   ----------------------------------------------------------------------------
   README.rst : the ECO stages of release 1.1, kept beside the current tree
   ----------------------------------------------------------------------------

=====================
ECO 1 of release 1.1
=====================

These files are the stages of ECO 1, which made release 1.1 from release
1.0's routed chip (run record eco-1), as they stand in commit 665b5fa. The
current layout is built from synthesis and needs none of them: no make
target, build step or CI step reads this folder.

They run at commit 665b5fa, with that commit's ``designs/tukuche-eco1.json``
and ``signoff/tukuche-eco1.toml``, through ``make release-1.1``, which
clones the repository at that commit and runs its own ``make signoff``
(``runs/rebuilds.rst``).
