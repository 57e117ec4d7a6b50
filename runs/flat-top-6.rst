===================================================================
Run flat-top-6: flat timing on the top of run route-top-15
===================================================================

The flat timing script (``make flat-timing``) timed the final top of run
route-top-15 with each slice copy's final netlist and parasitics of run
route-slice-3, in both modes at SS and FF, with eight threads. The make
target now ends in a verdict against the pending list: each flat miss
needs a row ``flat-setup-GROUP`` or ``flat-hold-GROUP`` whose figure it
does not exceed, and a row whose miss is gone fails too.

1 Result
========

Worst slack of each run, setup / hold in ps:

========== ================ ================
Run        flat-top-5       flat-top-6
========== ================ ================
func SS    -90.6 / -70.0    -109.9 / -80.1
func FF    +77.8 / -43.2    +76.4 / -39.3
shift SS   +1,435.5 / -70.0 +1,400.3 / -80.1
shift FF   +2,543.9 / -43.2 +2,594.1 / -39.3
========== ================ ================

Against the rows of run flat-top-5 the verdict failed on 22 items, in
both modes where a group misses in both: the whole design's setup and
hold at SS, three MAC input groups worse than their figures, four groups
not listed (the transmit data and keep into the slices, and the MAC
receive keep and user bits), and five rows whose misses are gone (setup
of the MAC pins and the configuration address's hold). The pending rows now carry this run's figures, and the verdict
reads 305 items met and 23 open.

Every group meets setup at SS. At FF the transmit data and keep into the
slices miss hold by 8.2 and 7.4 ps. These inputs now take the slice's
own input step (run route-slice-3), which restores their port buffers
and pads them at the pin against the slice's FF view, and flat timing
finds them short, as it finds the MAC inputs that the top pads against
the same view (mac_rx_tlast -22.3 ps the worst). The whole design's
worst setup and hold are the top's own, the transmit mid-span hop and
the host inputs. The slack of each slice pin group is in the integration
notes, section 4.
