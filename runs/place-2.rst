place-2: delay cells of the output port
=======================================

The output port's delay cells were missing from the placed database. Timing
driven placement drops buffers that it finds inside a path, and it took the
136 cells ``u_out_port.g_bit[*].g_stage[*]`` for such. Without them out_d
leaves out_clk with no delay, which breaks the lag window of the output port.
The placement stage now holds these cells with ``set_dont_touch`` before global
placement. Holding the delay line cells of the lane receivers as well was
tried and dropped, since that placement spread the CRC logic of the packetizer
over long wires.

==============================  ==============  ===================  ==================
placement                       delay cells     worst setup slack    total negative
==============================  ==============  ===================  ==================
as committed                    2,032 of 2,168  +1.493               0.0
output port held                2,168 of 2,168  -0.052 (out_d[0])    -0.1
output port and lanes held      2,168 of 2,168  -4.698 (crc_q[16])   -71.5
==============================  ==============  ===================  ==================

The remaining miss is out_d against the estimate of the forwarded clock's
latency, 4.2 ns, which the clock tree replaces. The CRC result came from one
placement only, and no second seed was run, so the spread is a single case.
Placement still puts inverter pairs on the nets between the delay cells, which
the clock tree stage takes out again (route-2).
