Sign-off: one make signoff from a clean clone
=============================================

``make signoff CPUS=0-7 THREADS=8 SIGNOFF_CORES=8`` on a clean clone of commit c4036b5, with build/
an empty folder under /var/cache, took 2,825 s of wall time and ended ``17 passed, 0 failed``.
The tile's run finished before the top's started, and the top's levels item passed. Summary lines
(build/signoff/summary.txt)::

  signoff-build: PASS in 185 s
  signoff-tile: PASS in 884 s
    SIGNOFF PASS gae_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  signoff-top: PASS in 1625 s
    SIGNOFF PASS mamey_gae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  pin-check: PASS (mismatches: 0)
  util-check: PASS (tile 58.8%, leg 53.0%)
  channel-check: PASS (widest plain channel 0.236 um)
  holdbuf-check: PASS (tile 4.97%, top 9.47%)
  slvt-check: PASS (tile 19.5%, top 6.0%)
  skew-check: PASS (46.9 ps at SS, 35.6 ps at FF over 34,708 registers)
  flat-timing: PASS (18 crossings in each mode, none negative)
  tile-scan-check, top-scan-check, tile-xcheck, top-xcheck, bound-checks: PASS
  layout-check-faults, flat-timing-faults: PASS
  17 passed, 0 failed

The lock check reads "not applicable" in a clone, which has no lock to compare with; it passes in
the working tree. After it, ``signoff run --release`` on both levels, each into its own folder:

  SIGNOFF PASS gae_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mamey_gae: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

====================== =================== =====================
Figure                 gae_tile            mamey_gae
====================== =================== =====================
Die area               3,870.6 um2 (3,905) 117,199.9 um2 (118,600)
Setup WNS at SS        +6.4 ps             +17.2 ps
Hold WNS at FF         +3.7 ps             +7.9 ps
Static drop            0.27% / 0.29%       2.33% VDD / 1.73% VSS
Power (bench workload) 7.52 mW             290.4 mW
====================== =================== =====================

Five worst setup paths of the top at SS are AXI4 read inputs into the read port's registers
(``m_axi_rvalid`` to ``u_read.axi_error`` +17.2 ps and to ``u_read.main_valid`` +25.1 ps,
``m_axi_rdata[175]``, ``[167]`` and ``[247]`` to ``u_read.beat_data`` +26.1 to +28.1 ps): the 290 ps
port budget and the wire from the notch pins. The five worst hold paths at FF run from the read
port's address registers to the write port's ``m_axi_wdata`` registers (+7.9 to +10.5 ps) and into
``u_read.beat_data[251]`` (+11.1 ps). The next step would be
useful skew at the port registers rather than more delay cells. The tile's worst paths are in
tile-signoff-6.
