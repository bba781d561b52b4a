// ============================================================================
// p0f_tile_tb.sv: self-checking unit testbench of the pair-mass tile
// ============================================================================

`timescale 1ns/1ps

module p0f_tile_tb;

  import p0f_pkg::*;

  // ---------------------------------------------------------------------------
  // Port timing
  // ---------------------------------------------------------------------------
  // Cycle n runs from rising edge n to n + 1, and the bench drives inputs
  // and samples outputs on the falling edge. A pair reaches the list
  // PAIR_LATENCY cycles after its operand registers, so an event whose
  // bc_last is driven in cycle c shows list_valid in cycle c + LIST_LATENCY.
  // rst_n driven low in cycle r clears list_valid from cycle
  // r + RESET_LATENCY, and once rst_n is driven high in cycle s the first
  // beat taken is the one of cycle s + RELEASE_LATENCY.
  localparam int NUM_PAIRS       = NUM_PHOTONS * (NUM_PHOTONS - 1) / 2;
  localparam int PAIR_LATENCY    = 11;
  localparam int LIST_LATENCY    = PAIR_SLOTS + PAIR_LATENCY + 3;
  localparam int RESET_LATENCY   = 3;
  localparam int RELEASE_LATENCY = 2;
  localparam int RESET_CYCLES    = 16;
  localparam int EVENT_SPACING   = (NUM_PHOTONS > EVENT_CYCLES) ? NUM_PHOTONS : EVENT_CYCLES;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_REPORTS     = 10;

  typedef struct {
    bit                 present;
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic [15:0]        energy;
  } photon_t;

  typedef photon_t event_t [NUM_PHOTONS];

  typedef struct {
    longint               cycle;
    logic [LIST_BITS-1:0] word;
  } expected_t;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                        clk;
  logic                        rst_n;
  logic [2:0]                  tile_id;
  logic                        bc_valid;
  logic                        bc_last;
  logic                        bc_present;
  logic [RECORD_BITS-1:0]      bc_photon;
  logic [MASS_BITS-1:0]        cfg_mass_ref;
  logic                        list_valid;
  logic [LIST_BITS-1:0]        list_data;
  logic                        scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  p0f_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_id      (tile_id),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_present   (bc_present),
    .bc_photon    (bc_photon),
    .cfg_mass_ref (cfg_mass_ref),
    .list_valid   (list_valid),
    .list_data    (list_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------
  real    period_ns;
  real    high_ns;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk     = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  // The delay waits for the clock process to read the period.
  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  function automatic longint floor_sqrt(input longint value);
    /*verilator no_inline_task*/
    longint low;
    longint high;
    longint middle;

    low  = 0;
    high = 65535;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (middle * middle <= value) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return low;
  endfunction

  function automatic logic [15:0] pair_mass(input photon_t first, input photon_t second);
    /*verilator no_inline_task*/
    longint dx;
    longint dy;
    longint separation;
    longint energy;
    longint product;

    dx         = longint'(first.x) - longint'(second.x);
    dy         = longint'(first.y) - longint'(second.y);
    separation = (dx * dx + dy * dy) >> 9;
    energy     = (longint'(first.energy) * longint'(second.energy)) >> 8;
    product    = (separation * energy) >> 16;
    return 16'(floor_sqrt(product));
  endfunction

  function automatic logic [15:0] mass_distance(input logic [15:0] mass, input logic [15:0] mass_ref);
    /*verilator no_inline_task*/
    return (mass >= mass_ref) ? mass - mass_ref : mass_ref - mass;
  endfunction

  // Pair numbers count the pairs (i, j), i < j, in lexical order.
  function automatic void pair_photons(input int pair, output int first, output int second);
    /*verilator no_inline_task*/
    int number;

    number = 0;
    first  = 0;
    second = 0;
    for (int i = 0; i < NUM_PHOTONS; i++) begin
      for (int j = i + 1; j < NUM_PHOTONS; j++) begin
        if (number == pair) begin
          first  = i;
          second = j;
        end
        number++;
      end
    end
  endfunction

  // The tile's pairs are sorted by distance, keeping pair order among equal
  // distances, and the first four are reported.
  function automatic logic [LIST_BITS-1:0] expected_list(input event_t photons, input int tile,
                                                         input logic [15:0] mass_ref);
    /*verilator no_inline_task*/
    logic [ENTRY_BITS-1:0] sorted   [PAIR_SLOTS];
    logic [15:0]           distance [PAIR_SLOTS];
    logic [LIST_BITS-1:0]  word;
    int                    count;
    int                    first;
    int                    second;
    int                    place;
    logic [15:0]           mass;
    logic [15:0]           gap;

    count = 0;
    for (int slot = 0; slot < PAIR_SLOTS; slot++) begin
      if (tile + NUM_TILES * slot < NUM_PAIRS) begin
        pair_photons(tile + NUM_TILES * slot, first, second);
        if (photons[first].present && photons[second].present) begin
          mass  = pair_mass(photons[first], photons[second]);
          gap   = mass_distance(mass, mass_ref);
          place = count;
          while (place > 0 && distance[place-1] > gap) begin
            sorted[place]   = sorted[place-1];
            distance[place] = distance[place-1];
            place--;
          end
          sorted[place]   = {1'b1, INDEX_BITS'(first), INDEX_BITS'(second), mass, gap};
          distance[place] = gap;
          count++;
        end
      end
    end

    word = '0;
    for (int entry = 0; entry < LIST_ENTRIES && entry < count; entry++) begin
      word[ENTRY_BITS*entry +: ENTRY_BITS] = sorted[entry];
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  expected_t            expected [$];
  logic [LIST_BITS-1:0] published;
  bit                   published_seen;
  int                   errors;
  int                   lists_checked;
  longint               check_from;

  function automatic void report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check_outputs();
    if (cycle < check_from) begin
      return;
    end

    if (expected.size() > 0 && expected[0].cycle == cycle) begin
      if (list_valid !== 1'b1) begin
        report("list_valid missing");
      end else if (list_data !== expected[0].word) begin
        report($sformatf("list_data %h, expected %h", list_data, expected[0].word));
      end
      lists_checked++;
      published      = expected[0].word;
      published_seen = 1'b1;
      void'(expected.pop_front());
    end else begin
      if (list_valid !== 1'b0) begin
        report("list_valid without a finished event");
      end
      if (published_seen && list_data !== published) begin
        report("list_data changed without list_valid");
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Test plans
  // ---------------------------------------------------------------------------
  // A run first builds a list of steps, which one driver loop then applies.
  typedef enum {
    STEP_EVENT,
    STEP_PARTIAL,
    STEP_IDLE,
    STEP_RESET,
    STEP_REFERENCE
  } step_kind_t;

  typedef struct {
    step_kind_t  kind;
    event_t      photons;
    int          count;
    int          tile;
    logic [15:0] value;
  } step_t;

  step_t plan [$];
  int    plan_tile;

  function automatic void add_event(input event_t photons);
    step_t step;

    step.kind    = STEP_EVENT;
    step.photons = photons;
    plan.push_back(step);
  endfunction

  // Only the first beats of an event, cut short by a reset
  function automatic void add_partial(input event_t photons, input int beats);
    step_t step;

    step.kind    = STEP_PARTIAL;
    step.photons = photons;
    step.count   = beats;
    plan.push_back(step);
  endfunction

  function automatic void add_idle(input int cycles);
    step_t step;

    step.kind  = STEP_IDLE;
    step.count = cycles;
    plan.push_back(step);
  endfunction

  function automatic void add_reset(input int cycles, input int tile);
    step_t step;

    step.kind  = STEP_RESET;
    step.count = cycles;
    step.tile  = tile;
    plan.push_back(step);
    plan_tile = tile;
  endfunction

  function automatic void add_reference(input logic [15:0] value);
    step_t step;

    step.kind  = STEP_REFERENCE;
    step.value = value;
    plan.push_back(step);
  endfunction

  // ---------------------------------------------------------------------------
  // Event generators
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] random_bits(input int bits);
    /*verilator no_inline_task*/
    return 16'($urandom & ((32'd1 << bits) - 1));
  endfunction

  function automatic event_t random_event(input int present_percent, input int scale);
    /*verilator no_inline_task*/
    event_t photons;

    for (int slot = 0; slot < NUM_PHOTONS; slot++) begin
      photons[slot].present = ($urandom % 100) < present_percent;
      photons[slot].x       = $signed(random_bits(scale)) - $signed(16'(1 << (scale - 1)));
      photons[slot].y       = $signed(random_bits(scale)) - $signed(16'(1 << (scale - 1)));
      photons[slot].energy  = random_bits(scale);
    end
    return photons;
  endfunction

  function automatic event_t sparse_event(input int count);
    /*verilator no_inline_task*/
    event_t photons;

    photons = random_event(0, 16);
    for (int placed = 0; placed < count; placed++) begin
      photons[$urandom % NUM_PHOTONS].present = 1'b1;
    end
    return photons;
  endfunction

  function automatic event_t uniform_event(input logic signed [15:0] x, input logic signed [15:0] y,
                                           input logic [15:0] energy);
    /*verilator no_inline_task*/
    event_t photons;

    for (int slot = 0; slot < NUM_PHOTONS; slot++) begin
      photons[slot] = '{1'b1, x, y, energy};
    end
    return photons;
  endfunction

  // Photons at opposite corners of the angle range pair up to the largest
  // mass, and photons on the same corner to zero.
  function automatic event_t corner_event(input logic [15:0] energy);
    /*verilator no_inline_task*/
    event_t photons;

    for (int slot = 0; slot < NUM_PHOTONS; slot++) begin
      photons[slot].present = 1'b1;
      photons[slot].x       = slot[0] ? 16'sh7fff : 16'sh8000;
      photons[slot].y       = slot[1] ? 16'sh8000 : 16'sh7fff;
      photons[slot].energy  = energy;
    end
    return photons;
  endfunction

  function automatic void tile_masses(input event_t photons, input int tile,
                                      output logic [15:0] masses [PAIR_SLOTS], output int count);
    /*verilator no_inline_task*/
    int pair;
    int first;
    int second;

    count = 0;
    for (int slot = 0; slot < PAIR_SLOTS; slot++) begin
      masses[slot] = '0;
      pair         = tile + NUM_TILES * slot;
      if (pair < NUM_PAIRS) begin
        pair_photons(pair, first, second);
        if (photons[first].present && photons[second].present) begin
          masses[count] = pair_mass(photons[first], photons[second]);
          count++;
        end
      end
    end
  endfunction

  // A reference halfway between two different masses of the tile gives two
  // pairs at equal distances.
  function automatic logic [15:0] tie_reference(input event_t photons, input int tile);
    /*verilator no_inline_task*/
    logic [15:0] masses [PAIR_SLOTS];
    int          count;

    tile_masses(photons, tile, masses, count);
    for (int a = 0; a < count; a++) begin
      for (int b = 0; b < count; b++) begin
        if (masses[a] != masses[b] && masses[a][0] == masses[b][0]) begin
          return 16'((32'(masses[a]) + 32'(masses[b])) / 2);
        end
      end
    end
    return 16'($urandom);
  endfunction

  function automatic logic [15:0] some_mass(input event_t photons, input int tile);
    /*verilator no_inline_task*/
    logic [15:0] masses [PAIR_SLOTS];
    int          count;

    tile_masses(photons, tile, masses, count);
    if (count == 0) begin
      return 16'($urandom);
    end
    return masses[$urandom % count];
  endfunction

  // Disjoint pairs of one tile, in random order. With `induced` set, no
  // other pair of the tile joins two of their photons, so that they are the
  // only valid pairs when every other slot is empty.
  function automatic int tile_matching(input int tile, input int count, input bit induced,
                                       output int first [8], output int second [8]);
    /*verilator no_inline_task*/
    int order [PAIR_SLOTS];
    int taken;
    int i;
    int j;
    int other;
    int swap;
    bit used [NUM_PHOTONS];
    bit clash;

    taken = 0;
    for (int attempt = 0; attempt < 200 && taken < count; attempt++) begin
      for (int slot = 0; slot < PAIR_SLOTS; slot++) begin
        order[slot] = slot;
      end
      for (int slot = PAIR_SLOTS - 1; slot > 0; slot--) begin
        other        = $urandom % (slot + 1);
        swap         = order[slot];
        order[slot]  = order[other];
        order[other] = swap;
      end
      for (int slot = 0; slot < NUM_PHOTONS; slot++) begin
        used[slot] = 1'b0;
      end
      taken = 0;
      for (int slot = 0; slot < PAIR_SLOTS && taken < count; slot++) begin
        if (tile + NUM_TILES * order[slot] < NUM_PAIRS) begin
          pair_photons(tile + NUM_TILES * order[slot], i, j);
          clash = used[i] || used[j];
          for (int pair = tile; pair < NUM_PAIRS && induced && !clash; pair += NUM_TILES) begin
            int a;
            int b;
            pair_photons(pair, a, b);
            clash = (used[a] && (b == i || b == j)) || (used[b] && (a == i || a == j));
          end
          if (!clash) begin
            first[taken]  = i;
            second[taken] = j;
            used[i]       = 1'b1;
            used[j]       = 1'b1;
            taken++;
          end
        end
      end
    end
    return taken;
  endfunction

  // Smallest common energy at which two photons a given distance apart on
  // the x axis reach a mass
  function automatic logic [15:0] energy_for_mass(input logic [15:0] mass, input int separation);
    /*verilator no_inline_task*/
    photon_t left;
    photon_t right;
    int      low;
    int      high;
    int      middle;

    low   = 1;
    high  = 65535;
    left  = '{1'b1, 16'sd0, 16'sd0, 16'd0};
    right = '{1'b1, 16'(separation), 16'sd0, 16'd0};
    while (low < high) begin
      middle       = (low + high) / 2;
      left.energy  = 16'(middle);
      right.energy = 16'(middle);
      if (pair_mass(left, right) >= mass) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return 16'(low);
  endfunction

  // Five to seven pairs at distances a few units apart around the fourth
  // place, each in its own square of a coarse grid, so that pairs across
  // squares are far heavier.
  function automatic event_t near_event(input int tile, input logic [15:0] reference);
    /*verilator no_inline_task*/
    event_t             photons;
    int                 first [8];
    int                 second [8];
    int                 count;
    int                 square;
    int                 base;
    int                 gap;
    int                 separation;
    logic [15:0]        mass;
    logic [15:0]        energy;
    logic signed [15:0] x;
    logic signed [15:0] y;

    photons = random_event(0, 16);
    count   = tile_matching(tile, 5 + $urandom % 3, 1'b0, first, second);
    base    = $urandom % 300;
    square  = $urandom % 16;
    for (int pair = 0; pair < count; pair++) begin
      gap        = ($urandom % 4 != 0) ? base + $urandom % 16 : base ^ (1 << (4 + $urandom % 5));
      mass       = ($urandom % 2 == 0) ? reference + 16'(gap) : reference - 16'(gap);
      separation = 2000 + 250 * ($urandom % 5);
      energy     = energy_for_mass(mass, separation);
      square     = (square + 1 + $urandom % 2) % 16;
      x          = 16'(-24000 + 16000 * (square % 4));
      y          = 16'(-24000 + 16000 * (square / 4));
      photons[first[pair]]  = '{1'b1, x, y, energy};
      photons[second[pair]] = '{1'b1, x + 16'(separation), y, energy};
    end
    return photons;
  endfunction

  // Four pairs that are the only valid pairs of the tile, each with qt just
  // below or at a perfect square, so that an error of one unit in qt moves
  // the root. Root and operand sizes span the whole range.
  function automatic event_t root_event(input int tile);
    /*verilator no_inline_task*/
    event_t photons;
    int     first [8];
    int     second [8];
    int     count;
    int     bits;
    longint root;
    longint target;
    longint separation;
    longint energy;
    longint low;
    longint high;
    longint dx;
    longint dy;
    longint left_energy;
    longint right_energy;

    photons = random_event(0, 16);
    count   = tile_matching(tile, 4, 1'b1, first, second);
    for (int pair = 0; pair < count; pair++) begin
      forever begin
        bits       = 1 + $urandom % 16;
        dx         = longint'($urandom % (1 << bits));
        dy         = longint'($urandom % (1 << (1 + $urandom % bits)));
        separation = (dx * dx + dy * dy) >> 9;
        bits       = 2 + $urandom % 23;
        energy     = longint'($urandom % (1 << bits)) | (longint'(1) << (bits - 1));
        if (separation == 0 || energy >= (longint'(1) << 24)) begin
          continue;
        end
        root = floor_sqrt((separation * energy) >> 16);
        if (root < 1) begin
          continue;
        end
        target = ($urandom % 2 == 0) ? root * root - 1 : root * root;
        energy = ((target << 16) + separation - 1) / separation;
        if (energy < 1 || energy >= (longint'(1) << 24) || ((separation * energy) >> 16) != target) begin
          continue;
        end

        // Two 16-bit energies whose product, less its low byte, is the target
        low          = (energy * 256 + 65534) / 65535;
        high         = 65535;
        left_energy  = low + longint'($urandom) % (high - low + 1);
        right_energy = (energy * 256 + left_energy - 1) / left_energy;
        if (right_energy > 65535 || ((left_energy * right_energy) >> 8) != energy) begin
          continue;
        end
        break;
      end
      photons[first[pair]]  = '{1'b1, 16'(-(dx + 1) / 2), 16'(-(dy + 1) / 2), 16'(left_energy)};
      photons[second[pair]] = '{1'b1, 16'(dx / 2), 16'(dy / 2), 16'(right_energy)};
    end
    return photons;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // Events follow each other as closely as the broadcast allows, with an
  // occasional gap, at scales from a few units to the full range.
  function automatic void plan_random();
    event_t photons;
    int     scale;

    for (int round = 0; round < NUM_TILES; round++) begin
      add_reset(RESET_CYCLES, round);
      for (int batch = 0; batch < 4; batch++) begin
        photons = random_event(85, 4 + $urandom % 13);
        add_reference(some_mass(photons, plan_tile) + 16'($urandom % 64) - 16'd32);
        for (int count = 0; count < 16; count++) begin
          add_event(photons);
          if ($urandom % 4 == 0) begin
            add_idle($urandom % 6);
          end
          scale   = (count % 3 == 0) ? 16 : 4 + $urandom % 13;
          photons = random_event(60 + $urandom % 41, scale);
        end
      end
    end
  endfunction

  function automatic void plan_corners();
    event_t photons;

    for (int round = 0; round < NUM_TILES; round++) begin
      add_reset(RESET_CYCLES, (round * 3) % NUM_TILES);

      add_reference(16'd1000);
      add_event(uniform_event(16'sd0, 16'sd0, 16'd1000));
      add_event(uniform_event(16'sh7fff, 16'sh8000, 16'hffff));
      add_event(uniform_event(-16'sd1, 16'sd1, 16'd0));

      add_reference(16'hffff);
      add_event(corner_event(16'hffff));
      add_event(corner_event(16'd1));
      add_event(corner_event(16'd256));

      add_reference(16'd0);
      add_event(corner_event(16'hffff));
      add_event(random_event(0, 16));
      photons             = random_event(0, 16);
      photons[0].present  = 1'b1;
      photons[15].present = 1'b1;
      add_event(photons);
      add_event(random_event(100, 2));
      add_event(random_event(100, 16));

      photons = random_event(100, 12);
      add_reference(tie_reference(photons, plan_tile));
      add_event(photons);
      photons = random_event(100, 9);
      add_reference(tie_reference(photons, plan_tile));
      add_event(photons);
      photons = random_event(100, 16);
      add_reference(some_mass(photons, plan_tile));
      add_event(photons);
    end
  endfunction

  // Resets fall in every cycle of an event's broadcast and of its way down
  // the pipeline, at the planned length and at random lengths, and the
  // next event starts in the first cycle that the tile accepts it.
  function automatic void plan_reset();
    int length;

    for (int beats = 0; beats < NUM_PHOTONS + LIST_LATENCY + RESET_LATENCY; beats++) begin
      add_reference(16'($urandom));
      repeat ($urandom % 3) begin
        add_event(random_event(80, 16));
      end
      if (beats < NUM_PHOTONS) begin
        add_partial(random_event(80, 16), beats);
      end else begin
        add_event(random_event(80, 16));
        add_idle(beats - NUM_PHOTONS);
      end
      length = (beats % 3 == 0) ? RESET_CYCLES : 1 + $urandom % (2 * RESET_CYCLES);
      add_reset(length, $urandom % NUM_TILES);
      repeat (1 + $urandom % 2) begin
        add_event(random_event(80, 16));
      end
    end
  endfunction

  function automatic void plan_sparse();
    for (int round = 0; round < NUM_TILES; round++) begin
      add_reset(RESET_CYCLES, round);
      add_reference(16'($urandom % 4096));
      for (int count = 0; count < 24; count++) begin
        add_event(sparse_event($urandom % 5));
      end
    end
  endfunction

  // Distances a few units apart, entered in every order around the fourth
  // place of the list
  function automatic void plan_near();
    logic [15:0] reference;

    for (int round = 0; round < 2 * NUM_TILES; round++) begin
      add_reset(RESET_CYCLES, round % NUM_TILES);
      reference = 16'(700 + $urandom % 400);
      add_reference(reference);
      for (int count = 0; count < 16; count++) begin
        add_event(near_event(plan_tile, reference));
      end
      add_idle(LIST_LATENCY);
    end
  endfunction

  // Every root lies next to a square, with the reference at the largest mass
  // so that the list order follows the masses
  function automatic void plan_roots();
    for (int round = 0; round < NUM_TILES; round++) begin
      add_reset(RESET_CYCLES, round);
      add_reference(16'hffff);
      for (int count = 0; count < 32; count++) begin
        add_event(root_event(plan_tile));
      end
      add_idle(LIST_LATENCY);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  int          tile;
  logic [15:0] current_ref;

  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
  endtask

  function automatic void drive_random();
    bc_valid   = 1'(($urandom));
    bc_last    = 1'(($urandom));
    bc_present = 1'(($urandom));
    bc_photon  = RECORD_BITS'({$urandom, $urandom});
  endfunction

  // Absent slots carry random records, which the tile must ignore.
  function automatic void drive_beat(input event_t photons, input int slot);
    bc_valid   = 1'b1;
    bc_last    = (slot == NUM_PHOTONS - 1);
    bc_present = photons[slot].present;
    if (photons[slot].present) begin
      bc_photon = {photons[slot].x, photons[slot].y, photons[slot].energy};
    end else begin
      bc_photon = RECORD_BITS'({$urandom, $urandom});
    end
  endfunction

  // A reset is asserted in its first cycle and held for the planned number
  // of cycles. Lists due from RESET_LATENCY cycles on are lost. Beats from
  // the third cycle of reset to the first cycle after it are dropped by the
  // tile, so they carry random values, and the tile takes beats again
  // RELEASE_LATENCY cycles after the release.
  task automatic apply_reset(input int cycles, input int new_tile);
    longint asserted;

    asserted = cycle;
    rst_n    = 1'b0;
    while (expected.size() > 0 && expected[expected.size()-1].cycle >= asserted + longint'(RESET_LATENCY)) begin
      void'(expected.pop_back());
    end
    for (int count = 1; count < cycles + RELEASE_LATENCY; count++) begin
      next_cycle();
      if (count == 1) begin
        tile_id = 3'(new_tile);
        tile    = new_tile;
      end
      if (count == cycles) begin
        rst_n = 1'b1;
      end
      if (count >= 2) begin
        drive_random();
      end
    end
  endtask

  task automatic idle_cycle();
    next_cycle();
    drive_random();
    bc_valid = 1'b0;
  endtask

  task automatic execute();
    step_t step;

    while (plan.size() > 0) begin
      step = plan.pop_front();
      case (step.kind)
        STEP_EVENT, STEP_PARTIAL: begin
          for (int slot = 0; slot < ((step.kind == STEP_EVENT) ? NUM_PHOTONS : step.count); slot++) begin
            next_cycle();
            drive_beat(step.photons, slot);
          end
          if (step.kind == STEP_EVENT) begin
            expected.push_back('{cycle + longint'(LIST_LATENCY), expected_list(step.photons, tile, current_ref)});
            repeat (EVENT_SPACING - NUM_PHOTONS) begin
              idle_cycle();
            end
          end
        end
        STEP_IDLE: begin
          repeat (step.count) begin
            idle_cycle();
          end
        end
        STEP_RESET: begin
          idle_cycle();
          apply_reset(step.count, step.tile);
        end
        STEP_REFERENCE: begin
          while (expected.size() > 0) begin
            idle_cycle();
          end
          idle_cycle();
          current_ref  = step.value;
          cfg_mass_ref = step.value;
          idle_cycle();
        end
        default: ;
      endcase
    end

    while (expected.size() > 0) begin
      idle_cycle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  string test;
  int    seed;

  initial begin
    rst_n          = 1'b0;
    tile_id        = '0;
    tile           = 0;
    bc_valid       = 1'b0;
    bc_last        = 1'b0;
    bc_present     = 1'b0;
    bc_photon      = '0;
    cfg_mass_ref   = '0;
    current_ref    = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
    errors         = 0;
    lists_checked  = 0;
    published_seen = 1'b0;
    check_from     = longint'(RESET_LATENCY);
    plan_tile      = 0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    add_reset(RESET_CYCLES, seed % NUM_TILES);
    case (test)
      "random":  plan_random();
      "corners": plan_corners();
      "reset":   plan_reset();
      "sparse":  plan_sparse();
      "near":    plan_near();
      "roots":   plan_roots();
      default:   report($sformatf("unknown test %s", test));
    endcase
    add_idle(LIST_LATENCY);
    execute();

    $display("test %s: %0d lists checked in %0d cycles", test, lists_checked, cycle);
    if (errors == 0 && lists_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d lists checked", errors, lists_checked);
    end
    $finish;
  end

endmodule
