engine-cts-5: trial of wider row input budgets, not adopted
===========================================================

Top-route-5 found that the top cannot close the engines' ``row_req_ready``
and ``row_valid`` inputs, whose hold arcs come from short paths to late
registers in the engine. This trial gave the engine, in a scratch worktree
of the checkout with its own build folder (not committed), a maximum input
delay of 550 ps on ``row_req_ready`` (525 committed) and minimum input
delays of -65 ps on ``row_req_ready`` and -30 ps on ``row_valid`` (0
committed), and ran it from synthesis through the clock tree, six threads.

=============================== ======================= =======================
figure after the tree's repair  engine-route-9          this trial
=============================== ======================= =======================
setup, slow                     +4.25 ps                -7.9 ps (16 endpoints,
                                                        the request queue's
                                                        gate enables)
hold, fast                      met with the 8 ps       -40.6 ps, -1,206 ps in
                                margin                  all, at
                                                        ``u_request_queue``
                                                        ``.u_queue.read_pointer``
=============================== ======================= =======================

The hold repair inserted about 3,500 buffers and then withdrew them, since
each cost setup on the same paths (RSZ-0064). ``row_req_ready`` reaches the
request queue's read pointer and its clock gate enables through one cone of
logic, so its shortest and longest paths cannot be moved apart by buffers:
the window that the top needs is not in the engine's reach by constraints.
It takes a change of the logic, such as a register on ``row_req_ready``
with a skid entry in the request queue, at the engine's input or in the
top, which changes the RTL and its verification. The run was stopped after
the tree.
