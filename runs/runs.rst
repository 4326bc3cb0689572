..
   ==========================================================================
   runs.rst : table of the implementation runs
   ==========================================================================

############
Run table
############

Each row is one run of the flow, with the commit of its inputs. Slack is at
the slow corner with 5% OCV and the specification's uncertainty, in ps, from
the flow's own timing unless the row names sign-off. Area is standard-cell
area without fill. A record of each run that decided something stands beside
this table.

=====  =======  =============  ======  ======  ======  ========  =====  ==========  ======================
Run    Commit   Stage reached  WNS     TNS     Hold    Overflow  DRC    Cell area   Record
=====  =======  =============  ======  ======  ======  ========  =====  ==========  ======================
001a   54a7dbe  synthesis      -219    -46054  --      --        --     9,880 um2   001_first_synthesis
001b   210c077  synthesis      -381    -58669  --      --        --     9,251 um2   001_first_synthesis
002    7f9d596  placement      +51.1   0       -8.5    --        --     10,921 um2  002_first_placement
002    7f9d596  clock trees    +45.7   0       +5.4    --        --     11,088 um2  002_first_placement
=====  =======  =============  ======  ======  ======  ========  =====  ==========  ======================

Synthesis slack is the synthesis estimate with ideal clocks and fan-out wires,
before any repair.
