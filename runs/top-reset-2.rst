top-reset-2: the top's round t14 made again for flat hold and slew
===================================================================

Working tree of /work/main at commit 98871a5 and after (the change list
``flow/lpm_top/eco_t14.tcl`` edited in the tree, committed with this
record), on the databases of run top-reset-1: stage r4 and front end r5
(release 1.1's partitions, signed off again in top-reset-1) and the plain
top t13 built on them. Only the top's ECO round t14 was made again, twice;
the partitions and t13 were not touched. Every figure here is from this
run's logs, reports and sign-off folders; the files of ``top-reset-2/``
hold the lines quoted.

Why
---

Run top-reset-1 left two items open on t14 (its first round: margins only,
two hold buffers):

* the project's flat timing (``make signoff-own``) missed hold by 0.8 ps
  at FF in ``func`` on ``scan_in[0]`` into ``trunk_cmd[67]/SI``, the top's
  first scan register, against the flat session's clock reference (the
  top's own sign-off read +18.7 ps on that path against its own), the
  class of Implementation review E3;
* the top's worst slew was 310.8 ps at SS (``_3786_/Y``), 2.9% under the
  320 ps limit, where Implementation review E4 asks 5%. Its round had
  repaired at a 5% slew margin and found one violation but fixed none.

A list of every pin over 300 ps at SS in t14's sign-off session
(``slew_list.tcl`` here, on ``build/signoff/lpm_top/timing/func/SS``)
gave two stage-3 write-data pins over 304 ps, each at the end of a long
config-station wire with one load and an INVx1 driver:
``u_stage3/cfg_wdata[38]`` 313.5 ps (``_3786_/Y`` 310.8 ps) and
``u_stage3/cfg_wdata[17]`` 304.7 ps (``_3807_``); next came
``place667/A`` at 300.5 ps. Both paths held by 177.7 ps or more at FF.

First build
-----------

Change list: the delay cell of release 1.1's round in front of the scan
input (``eco::delay_in_front`` with HB1xp67; the path had +136.0 ps of
setup at SS in ``func``), and ``_3786_`` and ``_3807_`` sized to INVx2.
``make eco-top``: cells added 3, resized 2, moved 1, nets rerouted 10;
final report setup +47.5 ps, hold +1.2 ps. ``make signoff-lpm_top
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``: SIGNOFF PASS, 30 checks
(``first_build/signoff_lpm_top.txt``), but the worst slew was 318.8 ps at
``_3805_/Y``, INVx1 driving ``station_wdata[275]`` to stage 3's
``cfg_wdata[19]``, which read 322.8 ps at the pin (266 ps before). That
net's wire was the same as in t13 (its DEF lines equal), but its total
capacitance in the flow's extraction rose from 9.27 to 12.91 fF, while
the two rerouted neighbours' fell by about 3 fF each: the routes beside
its wire had changed. ``make signoff-own`` then failed (status 2) on the
flat slew check: 324.9 ps at ``u_stage3/hold9111/A`` behind that pin, one
pin over 320 ps at SS in both modes (``first_build/own_checks_flat.txt``);
its flat hold at FF in ``func`` was +3.2 ps at worst, with the scan path
mended. The first build's records are in ``first_build/``; its sign-off
rows in ``runs/signoff.csv`` were written over by the second.

Second build
------------

Change list (``flow/lpm_top/eco_t14.tcl``): as the first, and
``_3805_`` sized to INVx2 too, with ``_3797_`` (``cfg_wdata[27]``,
293.3 ps) and ``_3781_`` (``cfg_wdata[43]``, 290.2 ps), the two other
stage-3 write-data pins within 15 ps of E4's 304 ps, so that the next
route leaves them room. With the two sized in the first build these paths
held by 153.2 ps or more at FF.

``make eco-top`` (``eco_lines_t14.txt``, ``eco_t14.tsv``): cells added 3
(the delay cell and two hold buffers of the repair), resized 5, moved 1,
nets rerouted 16, detailed route 0 violations after two iterations; final
report setup +47.5 ps at SS, hold +1.1 ps at FF, worst slew slack 19.5 ps
(300.5 ps); port registers within 35.4 ps of the ``clk`` mean, 22.4 ps of
``hclk``'s.

``make signoff-lpm_top SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``
(``signoff_lpm_top.txt``): **SIGNOFF PASS**, 30 checks (lock, frozen
against t13, levels); its last check, DRC, ended 2,580 s after the start.
Setup +47.5 ps at SS, hold +1.1 ps at FF, port-register skew 35.4 ps, clock-pin slew 26.6 ps, worst slew
300.5 ps at SS (``place667/A``, 6.1% under 320 ps; ``slew_list_final.txt``
lists every pin over 280 ps: four, the worst stage pin
``u_stage3/cfg_wdata[49]`` at 283.3 ps), IR drop 1.74%, power 307.9 mW;
frozen: cells added 3, resized 5, moved 1, nets rerouted 16.
``runs/signoff.csv``'s ``lpm_top`` rows now hold these figures.

``make signoff-own`` (``own_checks_g1125.txt``, ``flat_hops_g1125.txt``):
exit 0. Every chain of every level flushes (the top's 624 flops on ``clk``
and 717 on ``hclk``); ``xcheck`` passes; SLVT 7.4%, 3.0%, 6.9%; channels
6.102 um. Flat timing closes in all four sessions: least hop setup
+114.3 ps (reset ``top_s3``, SS ``func``), least hop hold +3.2 ps (result
``s3_top``, FF ``func``), which is also the worst hold of the FF ``func``
session; the worst setup of all is +24.9 ps at SS ``func`` (inside a
partition, as before). Worst slew in the flat sessions 306.2 ps at SS
(``u_fe/_19929_/A1``, inside the front end), no pin over its limit; the
stage-3 pins no longer lead.

The route picture ``doc/images/lpm_top_route.png`` was drawn again from
this t14 (``scripts/layout_image.tcl``, as ``make images-route`` draws it).

Not made in this run: the hand-off views and notes of grade g1125 from
t14 (run g1125-handoff-1); grade g125's top was not touched (g125u of
top-reset-1, hand-off in run g125-handoff-1).
