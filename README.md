# Twelve-channel power-line acquisition front end

Verilog design of the OFDM power-line acquisition front end of the substation
concentrator, for an LFE5U-85F-8 in CABGA381: three serial-LVDS ADCs, twelve
channels at 2 MS/s, one 1,024-point forward transform, a per-bin noise
average with tone masking, four mode correlators, an event arbiter with
zero-crossing timestamps, an SDRAM raw-sample ring and a gigabit RGMII host
link.

The specification is in `doc/specification.rst`, the ports, frames and
registers in `doc/interface.rst`, and the pins in `doc/pin_plan.rst`.

## Test command

    make ci

## Status

Work in progress. See the known issues below.

## Known issues

- The design is being built. Nothing is met yet.
