Interface
=========

This document gives what is seen at the device's ports and in its frames and
registers. Port pins and I/O standards are in the pin plan.

Report frame
------------

Every frame to or from the host is an Ethernet II frame with EtherType
0x88B5. The destination address is ``HOST_MAC`` (reset value
ff:ff:ff:ff:ff:ff) and the source address is ``DEVICE_MAC`` (reset value
02:00:00:00:00:01). Multi-byte fields are big-endian. Every payload starts
with a type byte and a version byte (1).

A report payload is 188 bytes.

======  ====  ===================================================================
Offset  Size  Field
======  ====  ===================================================================
0       1     type, 0x01
1       1     version, 0x01
2       2     report sequence number, +1 for every report, from 0 after reset
4       1     mode
5       1     winning channel
6       2     channel mask, bit ``c`` for channel ``c``
8       1     flags: bit 0 missing mains on the winning phase, bit 1 no ADC
              live at close, bit 2 detections dropped since the last report
9       1     phase of the winning channel
10      2     zero
12      4     winning metric ``M``
16      8     first symbol time, 1/50 tick
24      8     last symbol time, 1/50 tick
32      4     first symbol time on the winning channel minus the reference
              crossing, signed, 1/50 tick
36      8     winning channel's time referred to the first repeat, 1/50 tick
44      96    time of each channel 0 to 11 referred to the first repeat, 8 bytes
              each, zero for a channel outside the mask
140     48    metric of each channel 0 to 11, 4 bytes each, zero outside the mask
======  ====  ===================================================================

Configuration registers
-----------------------

=================  ======  =========  ================================================
Name               Width   Reset      Meaning
=================  ======  =========  ================================================
THRESH0..3         32      model      detection threshold of each mode
MASK_RATIO         12      160        tone mask ratio, 1/16 units
ALPHA              3       4          noise average shift
EPOCH_HOPS         8       8          snapshot epoch, hops
HOLD_HOPS          12      100        hold after a detection, hops
MERGE_TOL          12      150        event merge tolerance, 1/50 tick
ZC_ADC_LATENCY     16      1100       ADC and deframing latency, 1/50 tick
ZC_GLITCH          8       16         zero-crossing deglitch length, cycles
HOST_MAC           48      all ones   destination address of frames to the host
DEVICE_MAC         48      02:00:00:00:00:01
=================  ======  =========  ================================================
