`timescale 1ns/1ps

package hfu_tb_pkg;

  // GEOMETRY
  localparam int SHELL_POINTS = 4662;
  localparam int GRID_POINTS = 4096;
  localparam int SLOTS = 64;
  localparam int NETWORK_CYCLES = 24;

  typedef bit [135:0] flit_t;
  typedef bit [62:0] descriptor_t;

  // ERROR COUNT
  int error_count;
  int current_cycle;                       // kept by the testbench clock process
  real current_ns;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR at cycle %0d (%0.1f ns): %s", current_cycle, current_ns, message);
  endfunction

  // SHELL INDEX
  function automatic int shell_index(int x, int y, int z);
    int plane;
    int row;
    if (x < 0 || y < 0 || z < 0 || x > 18 || y > 18 || z > 18)
      return -1;

    if (x < 3)
      plane = 361 * x;
    else if (x <= 15)
      plane = 1083 + 192 * (x - 3);
    else
      plane = 3579 + 361 * (x - 16);
    if (x < 3 || x >= 16)
      return plane + 19 * y + z;

    if (y < 3)
      row = 19 * y;
    else if (y <= 15)
      row = 57 + 6 * (y - 3);
    else
      row = 135 + 19 * (y - 16);
    if (y < 3 || y >= 16)
      return plane + row + z;

    if (z < 3)
      return plane + row + z;
    if (z >= 16)
      return plane + row + 3 + (z - 16);
    return -1;
  endfunction

  function automatic int coord_x(int coord);
    return (coord >> 10) & 31;
  endfunction

  function automatic int coord_y(int coord);
    return (coord >> 5) & 31;
  endfunction

  function automatic int coord_z(int coord);
    return coord & 31;
  endfunction

  function automatic int make_coord(int x, int y, int z);
    return ((x & 31) << 10) | ((y & 31) << 5) | (z & 31);
  endfunction

  function automatic int coord_index(int coord);
    return shell_index(coord_x(coord), coord_y(coord), coord_z(coord));
  endfunction

  function automatic int index_bank(int index);
    return (index >> 1) & 3;
  endfunction

  // Inside points are final after their last receive phase, -1 elsewhere.
  function automatic int final_phase(int x, int y, int z);
    if (x > 15 || y > 15 || z > 15)
      return -1;
    if (z < 3)
      return 2;
    if (y < 3)
      return 1;
    if (x < 3)
      return 0;
    return -1;
  endfunction

  // ARITHMETIC
  function automatic int saturating_add(int a, int b, output bit clipped);
    longint total;
    total = longint'(a) + longint'(b);
    clipped = 1'b0;
    if (total > 64'sd2147483647) begin
      clipped = 1'b1;
      return 32'h7fffffff;
    end
    if (total < -64'sd2147483648) begin
      clipped = 1'b1;
      return 32'h80000000;
    end
    return int'(total);
  endfunction

  // DESCRIPTORS
  function automatic bit [15:0] make_loop(int count_minus_one, int step, int skip);
    bit [5:0] skip_field;
    bit [4:0] step_field;
    bit [4:0] count_field;
    skip_field = skip[5:0];
    step_field = step[4:0];
    count_field = count_minus_one[4:0];
    return {skip_field, step_field, count_field};
  endfunction

  function automatic descriptor_t make_descriptor(int x, int y, int z, bit [15:0] loop_z, bit [15:0] loop_y, bit [15:0] loop_x);
    descriptor_t d;
    d[14:0] = make_coord(x, y, z);
    d[30:15] = loop_z;
    d[46:31] = loop_y;
    d[62:47] = loop_x;
    return d;
  endfunction

  function automatic descriptor_t reset_descriptor(int n);
    bit [15:0] full;
    bit [15:0] three;
    bit [15:0] owned;
    full = make_loop(18, 1, -19);
    three = make_loop(2, 1, -3);
    owned = make_loop(15, 1, -16);
    case (n)
      0: return make_descriptor(16, 0, 0, full, full, three);
      1: return make_descriptor(0, 0, 0, full, full, three);
      2: return make_descriptor(0, 16, 0, full, three, owned);
      3: return make_descriptor(0, 0, 0, full, three, owned);
      4: return make_descriptor(0, 0, 16, three, owned, owned);
      default: return make_descriptor(0, 0, 0, three, owned, owned);
    endcase
  endfunction

  // APB images of a descriptor: base, loop z, loop y, loop x
  function automatic bit [31:0] descriptor_register(descriptor_t d, int word);
    bit [15:0] loop;
    if (word == 0)
      return {17'd0, d[14:0]};
    loop = d[15 + 16 * (word - 1) +: 16];
    return {10'd0, loop[15:10], 3'd0, loop[9:5], 3'd0, loop[4:0]};
  endfunction

  function automatic void walk(descriptor_t d, ref int points[$]);
    int c[3];
    int count[3];
    int step[3];
    int skip[3];
    bit [15:0] loop;
    points.delete();
    c[0] = d[4:0];
    c[1] = d[9:5];
    c[2] = d[14:10];
    for (int l = 0; l < 3; l++) begin
      loop = d[15 + 16 * l +: 16];
      count[l] = loop[4:0];
      step[l] = int'($signed(loop[9:5]));
      skip[l] = int'($signed(loop[15:10]));
    end

    for (int ix = 0; ix <= count[2]; ix++) begin
      for (int iy = 0; iy <= count[1]; iy++) begin
        for (int iz = 0; iz <= count[0]; iz++) begin
          points.push_back(make_coord(c[2], c[1], c[0]));
          c[0] = (c[0] + step[0]) & 31;
          if (iz == count[0])
            c[0] = (c[0] + skip[0]) & 31;
        end
        c[1] = (c[1] + step[1]) & 31;
        if (iy == count[1])
          c[1] = (c[1] + skip[1]) & 31;
      end
      c[2] = (c[2] + step[2]) & 31;
      if (ix == count[2])
        c[2] = (c[2] + skip[2]) & 31;
    end
  endfunction

  // QUEUE OF VALUES
  // Arrays of queues are kept behind this class because Verilator 5.046
  // mixes up the elements of an unpacked array of queues inside loops.
  class IntQueue;
    int items[$];

    function void push(int value);
      items.push_back(value);
    endfunction

    function int pop();
      return items.pop_front();
    endfunction

    function int at(int position);
      return items[position];
    endfunction

    function void set(int position, int value);
      items[position] = value;
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // FLITS
  function automatic flit_t pack_flit(IntQueue values, int first, int phase, int epoch);
    flit_t flit;
    int count;
    count = values.size() - first;
    if (count > 4)
      count = 4;
    flit = '0;
    for (int k = 0; k < count; k++)
      flit[32 * k +: 32] = values.at(first + k);
    flit[129:128] = phase[1:0];
    flit[130] = epoch[0];
    flit[132:131] = 2'(count - 1);
    flit[133] = (first + count == values.size());
    flit[134] = ^flit[127:0];
    return flit;
  endfunction

  // UPSTREAM NEIGHBOUR
  // Sends one phase of one fold to this node, paced by its own start and by
  // the credits that this node grants for that phase and epoch.
  class UpstreamNode;
    string name;
    int phase;
    int epoch;
    flit_t flits[$];
    int start_cycle;
    int ready_offset;
    int credits;
    int sent;
    bit aborted;
    int parity_flip_index = -1;
    int gap_min = 0;
    int gap_max = 0;
    int pause_index = -1;
    int pause_cycles = 0;
    int next_send = 0;
    flit_t pipe_flit[$];                   // in flight towards this node
    int pipe_time[$];

    function new(string name, int phase, int epoch, int start_cycle, int ready_offset);
      this.name = name;
      this.phase = phase;
      this.epoch = epoch;
      this.start_cycle = start_cycle;
      this.ready_offset = ready_offset;
      credits = 0;
      sent = 0;
      aborted = 1'b0;
    endfunction

    function void load(IntQueue values);
      flits.delete();
      for (int first = 0; first < values.size(); first += 4)
        flits.push_back(pack_flit(values, first, phase, epoch));
    endfunction

    function int flit_count();
      return flits.size();
    endfunction

    function bit arrival(int now);
      return pipe_time.size() > 0 && pipe_time[0] <= now;
    endfunction

    function flit_t pop_arrival();
      void'(pipe_time.pop_front());
      return pipe_flit.pop_front();
    endfunction

    function bit all_delivered();
      return sent == flits.size() && pipe_flit.size() == 0;
    endfunction

    function void take_credit(int now);
      credits++;
      if (credits > flits.size())
        bench_error($sformatf("%s: credit %0d for a phase of %0d flits", name, credits, flits.size()));
    endfunction

    function void step(int now);
      flit_t flit;
      if (aborted || sent >= flits.size())
        return;
      if (now < start_cycle + ready_offset + sent || now < next_send || credits <= sent)
        return;
      flit = flits[sent];
      if (sent == parity_flip_index)
        flit[134] = ~flit[134];
      pipe_flit.push_back(flit);
      pipe_time.push_back(now + NETWORK_CYCLES);
      sent++;

      // slow sender
      if (gap_max > 0)
        next_send = now + 1 + $urandom_range(gap_max, gap_min);
      if (sent == pause_index)
        next_send = now + pause_cycles;
    endfunction

    function bit finished();
      return (aborted || sent == flits.size()) && pipe_flit.size() == 0;
    endfunction
  endclass

  // DOWNSTREAM NEIGHBOUR
  // Receives one phase of one fold from this node. Credits follow the 64-slot
  // rule, and the grant and consume offsets stand for the neighbour's own
  // earlier phases, which share its slots.
  class DownstreamNode;
    string name;
    int phase;
    int epoch;
    flit_t expected[$];                    // filled at this node's start
    int total;
    int start_cycle;
    int grant_offset;
    int consume_offset;
    int granted;
    int received;
    int consumed;
    int arrival_cycle[$];
    bit aborted;
    int pipe_time[$];                      // credits in flight towards this node

    function new(string name, int phase, int epoch, int start_cycle, int grant_offset, int consume_offset);
      this.name = name;
      this.phase = phase;
      this.epoch = epoch;
      this.start_cycle = start_cycle;
      this.grant_offset = grant_offset;
      this.consume_offset = consume_offset;
      total = 0;
      granted = 0;
      received = 0;
      consumed = 0;
      aborted = 1'b0;
    endfunction

    function void expect_values(IntQueue values);
      expected.delete();
      for (int first = 0; first < values.size(); first += 4)
        expected.push_back(pack_flit(values, first, phase, epoch));
    endfunction

    function bit arrival(int now);
      return pipe_time.size() > 0 && pipe_time[0] <= now;
    endfunction

    function void pop_arrival();
      void'(pipe_time.pop_front());
    endfunction

    function void receive(flit_t flit, int now);
      if (aborted)
        return;
      if (received >= total) begin
        bench_error($sformatf("%s: flit %0d beyond the %0d of the phase", name, received, total));
        return;
      end
      if (received >= granted)
        bench_error($sformatf("%s: flit %0d arrived with only %0d credits granted", name, received, granted));
      if (received >= expected.size())
        bench_error($sformatf("%s: flit %0d arrived before the fold started", name, received));
      else if (flit !== expected[received])
        bench_error($sformatf("%s: flit %0d is %h, expected %h", name, received, flit, expected[received]));
      arrival_cycle.push_back(now);
      received++;
    endfunction

    function void step(int now);
      if (aborted)
        return;
      if (consumed < received && now >= start_cycle + consume_offset && now >= arrival_cycle[consumed] + 2)
        consumed++;
      if (granted < total && now >= start_cycle + grant_offset && (granted < SLOTS || consumed > granted - SLOTS)) begin
        pipe_time.push_back(now + NETWORK_CYCLES);
        granted++;
      end
    endfunction

    function bit finished();
      return (aborted || received == total) && pipe_time.size() == 0;
    endfunction
  endclass

endpackage
