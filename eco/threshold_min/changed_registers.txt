# Registers of release 1.0.1 whose next state the patch changes
u_detector.peak_count[*]_reg     the count takes only candidates with S > 256 * THRESHOLD_MIN
u_ring.frame_refused_reg         0x04 joins the locked set
u_ring.status_refused_reg        0x04 joins the locked set
u_ring.ring_out_data[0]_reg      read value of 0x04
u_ring.ring_out_data[1]_reg      read value of 0x04
u_ring.ring_out_data[2]_reg      read value of 0x04
u_ring.ring_out_data[3]_reg      read value of 0x04
u_ring.ring_out_data[4]_reg      read value of 0x04
u_ring.ring_out_data[5]_reg      read value of 0x04
u_ring.ring_out_data[6]_reg      read value of 0x04
u_ring.ring_out_data[7]_reg      read value of 0x04
u_ring.ring_out_data[12]_reg     refused bit of a served header
