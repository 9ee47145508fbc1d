Strip test controls
===================

The strip's placement and route stages read the SDC in the functional mode, whose case analysis holds
``scan_enable`` and ``test_mode`` low. ``buffer_ports`` passes an input under case analysis by, and the
route stage's ``repair_design`` did not look at either net, so in SO5 ``test_mode`` reached a NAND gate
straight from its pin and ``scan_enable`` drove three buffers and four antenna diodes. Sign-off's port-buffer
item passed all the same, since it does not trace through a case-analysis constant.

Both stages now free the two controls before their electrical repair, as the engine's already did. The
shared placement repair (``flow/stages/place_repair.tcl``) reads the SDC in the flow mode, with both
controls free, before ``buffer_ports``, and the route stage runs ``repair_design`` in the same mode before it
repairs setup in func. ``strip_place.tcl`` stops if either control port drives anything but one buffer.

============== ==================================== =====================================
Port           SO5 (529b70d)                        SO6 (eb18bc4)
============== ==================================== =====================================
scan_enable    three buffers and four diodes        port buffer ``sg13g2_buf_2`` and one
                                                    diode, the buffer driving three
                                                    buffers
test_mode      ``sg13g2_nand2_1`` directly          port buffer ``sg13g2_buf_2``, which
                                                    drives the NAND gate
============== ==================================== =====================================

The strip then went to sign-off (SO6) and its new views to the engine (SOE6); the figures are in
runs/runs.rst. The diode on the ``scan_enable`` port net is the route stage's antenna repair and sits
between the pin and the buffer.
