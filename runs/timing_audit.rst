Timing audit
============

Sign-off's checks ``sdc``, ``clocks``, ``exceptions`` and ``constrained`` share one timing audit. It
reads the final layout with its parasitics at the slow corner, once for each mode, and searches the
paths from or to every port twice: once with the constraints as written, and once with the path
exceptions taken out, so that it can tell what each exception changes. In the second and third whole
runs it ran out of its 60 minutes (patience 3), and in a run of the four checks alone with
patience 6 it had reached 427 ports of the second visit after 80 minutes.

Cost of one port
----------------

``scripts/port_search_time.tcl`` reads a layout as the audit does and times one path search
(``find_timing_paths -path_delay min_max``) from or to each of twelve sampled ports, with the
exceptions and again without the two clock-crossing bounds. It was run on the layout of commit
47666c2 with the parasitics that sign-off extracted for it, and the constraints of the functional
mode as written and with the APB period set to 4,445 ps, five core periods, so that the two clocks
have a common period::

   PROBE_LIBS="..." PROBE_ODB=final.odb PROBE_SPEF=SS.spef PROBE_SDC=constraints/func.sdc \
     PROBE_PORTS="pilot_data[3] pt_in_data[5] est_ready ..." openroad -threads 1 -exit scripts/port_search_time.tcl

=========================  ===========  ============================  ============================
Search                     Direction    As written (ms)               APB at 4,445 ps (ms)
=========================  ===========  ============================  ============================
full timing, once          all          49,317                        46,760
``pilot_data[3]``          input        2,847                         3,055
``pt_in_data[5]``          input        2,973                         2,963
``est_ready``              input        3,389                         2,570
``apb_wdata[2]``           input        3,339                         2,658
``apb_sel``                input        3,603                         3,549
``rst_n``                  input        3,271                         3,593
``scan_in[0]``             input        3,386                         2,912
``pilot_valid``            input        3,431                         2,866
``apb_addr[3]``            input        4,049                         3,402
``est_data[4]``            output       18                            17
``apb_rdata[3]``           output       0                             1
``pt_out_data[7]``         output       1                             0
first search after the     input        38,931                        40,795
exceptions are taken out
=========================  ===========  ============================  ============================

A search from an input costs about 3 s whatever the port and whatever the exceptions, and a search to
an output a few milliseconds. The timer propagates arrivals from the port through the whole graph
of 124,000 cells and then looks at every endpoint, so the cost follows the size of the design, not
the port's fanout. The APB period changed nothing beyond the noise. Reading the libraries, the
database and the parasitics took about 20 minutes of the session.

Reading the constraints
-----------------------

The constraints were read for what could make the audit slower than it need be. They constrain
each interface with one command on a bus (``[get_ports {pilot_data[*] ...}]``), not one command per
bit, and the sign-off procedure that finds the mean clock arrival is called twice, once for each
clock, when the file is read, not for each port. The exceptions are two clock-to-clock bounds, two
clock-to-clock hold cuts and one bound and one hold cut on the two reset inputs. Nothing in them
scales with the ports. The audit's time therefore follows from the 680 inputs of the block, each
searched twice in each of the two modes at about 3 s, plus the reading of the layout.

Whole runs on the closing layout
--------------------------------

With ``patience = 12`` the audit finished in the whole runs on the closing layout, and the four
checks passed. In the run with the release bars each mode's audit session (the functional and the
shift mode, one thread each) took about 82 minutes, reading included, and the checks reported after
6,584 s of the run::

   PASS  exceptions   3 of 3 items passed, 6580 s
   PASS  constrained  19 of 19 items passed, 6581 s
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 6582 s
   PASS  sdc          23 of 23 items passed, 6584 s

That is about 25 ports a minute for each visit, the rate that the 3 s a search from an input
predicts. The audit was not run alone with nothing else on the machine: in these runs it shared
the machine with a second whole run, so its time alone is shorter than the figure above.
