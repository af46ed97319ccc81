// Test programs of the chip testbench
`timescale 1ps/1ps

package tb_programs;
  import tb_pkg::*;

  // Every vector operation on two loaded vectors, three times over, with all results stored.
  // s15 moves the data areas, so runs after a reset touch other words. In the release-2 drop a
  // pair load feeds two slides back to back, and a pair store writes their results.
  function automatic program_t compute();
    program_t p = new("compute");
    int loop;
    p.add(vli(30, 'h1234));
    p.add(sli(1, 'h100));
    p.add(sop(SADD, 1, 1, 15));
    p.add(sli(2, 1));
    p.add(sli(3, 'h800));
    p.add(sop(SADD, 3, 3, 15));
    p.add(sli(4, 0));
    p.add(sli(5, 3));
    p.add(sli(6, NLANES));
    p.add(sli(7, -1));
    p.add(sli(8, 'h12345));
    p.add(slih(8, 8, 'hBEEF));
    p.add(vst(30, 3, 2, 'h700));

    loop = p.here();
    p.add(vld(1, 1, 2, 0));
    p.add(vld(2, 1, 7, 40));
    p.add(vop(VADD, 3, 1, 2));
    p.add(vop(VSUB, 4, 1, 2));
    p.add(vop(VAND, 5, 1, 2));
    p.add(vop(VOR, 6, 1, 2));
    p.add(vop(VXOR, 7, 1, 2));
    p.add(vop(VSLL, 8, 1, 2));
    p.add(vop(VSRL, 9, 1, 2));
    p.add(vop(VSRA, 10, 1, 2));
    p.add(vop(VSLT, 11, 1, 2));
    p.add(vop(VSLTU, 12, 1, 2));
    p.add(vop(VMIN, 13, 1, 2));
    p.add(vop(VMAX, 14, 1, 2));
    p.add(vaddi(15, 1, -5));
    p.add(vli(16, 'h2ABCD));
    p.add(vlih(17, 1, 'h5A5A));
    p.add(vop(VMUL, 18, 1, 2));
    p.add(vop(VMULH, 19, 1, 2));
    p.add(vop(VMULHU, 20, 1, 2));
    p.add(vmovs(21, 8));
    p.add(vop(VMUL, 22, 18, 3));
    p.add(vop(VADD, 23, 22, 19));
    p.add(vop(VMAX, 24, 23, 30));
    for (int r = 3; r <= 24; r++) p.add(vst(r, 3, 2, (r - 3) * NLANES));
    p.add(vstm(1, 11, 3, 2, 22 * NLANES));
    if (DROP2) begin
      p.add(vldp(27, 28, 1, 2, 2 * NLANES));
      p.add(vslide(29, 27));
      p.add(vslide(30, 28));
      p.add(vop(VADD, 31, 29, 30));
      p.add(vstp(29, 31, 3, 6, 23 * NLANES));
    end
    p.add(sop(SADD, 1, 1, 6));
    p.add(saddi(3, 3, 256));
    p.add(saddi(4, 4, 1));
    p.add(branch(BLT, 4, 5, loop));

    p.add(ctl(SYNC));
    p.add(vst(3, 3, 0, 0));
    p.add(sli(9, -2));
    p.add(vld(25, 9, 2, 0));
    p.add(vst(25, 3, 2, 8));

    // Scalar unit and branches; a taken branch skips an illegal instruction
    p.add(sop(SSUB, 10, 8, 1));
    p.add(sop(SAND, 11, 8, 7));
    p.add(sop(SOR, 12, 8, 2));
    p.add(sop(SXOR, 13, 8, 3));
    p.add(sli(14, 7));
    p.add(sop(SSLL, 14, 8, 14));
    p.add(sop(SSRL, 9, 8, 5));
    p.add(sop(SMUL, 7, 8, 8));
    p.add(branch(BEQ, 4, 5, p.here() + 2));
    p.add(encode(6'h3F));
    p.add(branch(BNE, 4, 5, 0));
    p.add(branch(BLT, 5, 4, 0));
    p.add(branch(JMP, 0, 0, p.here() + 2));
    p.add(encode(6'h13));
    p.add(vmovs(26, 7));
    p.add(vst(26, 3, 2, 2 * NLANES));
    p.add(ctl(HALT));
    return p;
  endfunction

  // Back-to-back memory operations that depend on each other through memory. The release-2 drop
  // adds a pair store whose pairs overlap from lane to lane and a pair load of them.
  function automatic program_t stream();
    program_t p = new("stream");
    int loop;
    p.add(vli(1, 'h1357));
    p.add(vaddi(2, 1, 'h2468));
    p.add(sli(1, 'h2000));
    p.add(sop(SADD, 1, 1, 15));
    p.add(sli(2, 1));
    p.add(sli(4, 0));
    p.add(sli(5, 8));
    p.add(sli(6, 4 * NLANES));
    p.add(sli(7, 3));

    loop = p.here();
    p.add(vst(1, 1, 2, 0));
    p.add(vld(3, 1, 2, 0));
    p.add(vst(2, 1, 7, NLANES));
    p.add(vld(4, 1, 2, 1));
    p.add(vst(3, 1, 2, 2 * NLANES));
    p.add(vld(5, 1, 7, 0));
    p.add(vstm(4, 5, 1, 2, 3 * NLANES));
    p.add(vld(6, 1, 2, 3 * NLANES));
    if (DROP2) begin
      p.add(vstp(3, 4, 1, 2, 5 * NLANES));
      p.add(vldp(7, 8, 1, 2, 5 * NLANES + 1));
      p.add(vslide(9, 8));
      p.add(vop(VXOR, 3, 3, 9));
    end
    p.add(vop(VADD, 1, 6, 3));
    p.add(vop(VXOR, 2, 5, 4));
    p.add(sop(SADD, 1, 1, 6));
    p.add(saddi(4, 4, 1));
    p.add(branch(BLT, 4, 5, loop));

    p.add(vst(1, 1, 2, 0));
    p.add(vst(2, 1, 2, NLANES));
    p.add(ctl(HALT));
    return p;
  endfunction

  // A long unrolled run of stores, which seq can send one a cycle while lsu has room
  function automatic program_t stores();
    program_t p = new("stores");
    for (int r = 1; r <= 8; r++) p.add(vli(r, 'h1111 * r));
    p.add(sli(1, 'h6000));
    p.add(sop(SADD, 1, 1, 15));
    p.add(sli(2, 1));
    for (int k = 0; k < 96; k++) p.add(vst(k % 8 + 1, 1, 2, k * NLANES));
    p.add(vld(9, 1, 2, 5 * NLANES));
    p.add(vst(9, 1, 2, 96 * NLANES));
    p.add(ctl(HALT));
    return p;
  endfunction

  // Mostly loads, for a slow memory that keeps many reads outstanding
  function automatic program_t loads();
    program_t p = new("loads");
    int loop;
    p.add(vli(1, 0));
    p.add(sli(1, 'h3000));
    p.add(sop(SADD, 1, 1, 15));
    p.add(sli(2, 1));
    p.add(sli(3, 'h3800));
    p.add(sop(SADD, 3, 3, 15));
    p.add(sli(4, 0));
    p.add(sli(5, 6));
    p.add(sli(6, 4 * NLANES));

    loop = p.here();
    p.add(vld(2, 1, 2, 0));
    p.add(vld(3, 1, 2, NLANES));
    p.add(vld(4, 1, 2, 2 * NLANES));
    p.add(vld(5, 1, 2, 3 * NLANES));
    if (DROP2) begin
      p.add(vldp(6, 7, 1, 2, 4 * NLANES));
      p.add(vslide(8, 6));
      p.add(vop(VADD, 1, 1, 8));
      p.add(vop(VSUB, 1, 1, 7));
    end
    p.add(vop(VADD, 1, 1, 2));
    p.add(vop(VADD, 1, 1, 3));
    p.add(vop(VXOR, 1, 1, 4));
    p.add(vop(VSUB, 1, 1, 5));
    p.add(vst(2, 3, 2, 0));
    p.add(sop(SADD, 1, 1, 6));
    p.add(saddi(3, 3, NLANES));
    p.add(saddi(4, 4, 1));
    p.add(branch(BLT, 4, 5, loop));

    p.add(vst(1, 3, 2, 0));
    p.add(ctl(HALT));
    return p;
  endfunction

  // Loads across the error window set by the bench
  function automatic program_t errors_at(int base);
    program_t p = new("errors");
    p.add(vli(1, 5));
    p.add(sli(1, base));
    p.add(sli(2, 1));
    p.add(vld(2, 1, 2, 0));
    p.add(vld(3, 1, 2, 'h40));
    p.add(vop(VADD, 4, 2, 3));
    p.add(sli(3, 'h4800));
    p.add(vst(4, 3, 2, 0));
    p.add(vst(2, 3, 2, NLANES));
    p.add(vst(1, 3, 2, 2 * NLANES));
    if (DROP2) begin
      // lane 7's second element lies in the error window
      p.add(vldp(5, 6, 1, 2, -7));
      p.add(vstp(5, 6, 3, 2, 3 * NLANES));
    end
    p.add(ctl(HALT));
    return p;
  endfunction

  // Release-2 drop: slides back to back and slides that carry each chain's SLIDE register out to
  // its last lane, pair stores back to back and around a single store, pair loads with vd equal
  // to vb, overlapping pairs and a negative stride
  function automatic program_t pairs();
    program_t p = new("pairs");
    p.add(sli(1, 'h9000));
    p.add(sop(SADD, 1, 1, 15));
    p.add(sli(2, 1));
    p.add(sli(3, 2));
    p.add(sli(4, -3));
    p.add(vli(1, 'h111));
    p.add(vlih(1, 1, 'hA5A5));
    p.add(vaddi(2, 1, 7));

    p.add(vslide(3, 1));
    p.add(vslide(4, 3));
    p.add(vslide(5, 4));
    p.add(vslide(6, 5));
    p.add(vslide(6, 6));

    p.add(vstp(1, 2, 1, 3, 0));
    p.add(vslide(17, 2));
    p.add(vslide(18, 1));
    p.add(vslide(20, 2));
    p.add(vop(VSUB, 19, 17, 18));
    p.add(vstp(17, 19, 1, 3, 160));
    p.add(vstp(20, 18, 1, 3, 176));
    p.add(vstp(3, 4, 1, 3, 16));
    p.add(vst(5, 1, 2, 32));
    p.add(vstp(6, 6, 1, 4, 64));

    p.add(vldp(7, 8, 1, 3, 0));
    p.add(vldp(9, 9, 1, 3, 16));
    p.add(vldp(10, 11, 1, 2, 31));
    p.add(vop(VADD, 12, 7, 8));
    p.add(vop(VXOR, 12, 12, 9));
    p.add(vslide(13, 12));
    p.add(vstp(12, 13, 1, 3, 96));
    p.add(vldp(14, 15, 1, 4, 64));
    p.add(vop(VSUB, 16, 14, 15));
    p.add(vop(VADD, 16, 16, 10));
    p.add(vop(VADD, 16, 16, 11));
    p.add(vstp(16, 14, 1, 3, 128));
    p.add(ctl(HALT));
    return p;
  endfunction

  // Ends on a vector compare of loaded data (last 0), a load (1), a zero result (2) or a store (3)
  function automatic program_t result_flags(int last);
    program_t p = new($sformatf("result_flags_%0d", last));
    p.add(sli(1, 'h7000));
    p.add(sop(SADD, 1, 1, 15));
    p.add(sli(2, 1));
    p.add(vld(1, 1, 2, 0));
    p.add(vli(2, 0));
    p.add(vlih(2, 2, 1 << (DATA_W / 2 - 1)));
    p.add(vop(VSLTU, 3, 1, 2));
    case (last)
      1: p.add(vld(4, 1, 2, NLANES));
      2: p.add(vop(VSUB, 4, 3, 3));
      3: p.add(vst(3, 1, 2, 2 * NLANES));
      default: ;
    endcase
    p.add(ctl(HALT));
    return p;
  endfunction

  // Stops at an illegal instruction after some work
  function automatic program_t illegal(bit [5:0] op);
    program_t p = new($sformatf("illegal_%02h", op));
    p.add(vli(1, 77));
    p.add(sli(1, 'h5000));
    p.add(sli(2, 1));
    p.add(vst(1, 1, 2, 0));
    p.add(saddi(3, 0, 99));
    p.add(encode(op, 1, 1, 1, 4, 3, 3, 5));
    p.add(saddi(3, 0, 100));
    p.add(vst(1, 1, 2, NLANES));
    p.add(ctl(HALT));
    return p;
  endfunction

  // A long loop without memory traffic, so the host can act while it runs; s5 is never written
  function automatic program_t spin(int count);
    program_t p = new("spin");
    int loop;
    p.add(vli(1, 0));
    p.add(sli(1, 0));
    p.add(sli(2, count));
    loop = p.here();
    p.add(vaddi(1, 1, 1));
    p.add(saddi(1, 1, 1));
    p.add(branch(BLT, 1, 2, loop));
    p.add(sli(3, 'h5800));
    p.add(sli(4, 1));
    p.add(vst(1, 3, 4, 0));
    p.add(ctl(HALT));
    return p;
  endfunction

endpackage
