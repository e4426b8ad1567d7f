// Scan test pattern generator: circuit model, simulation and test generation.
#pragma once
#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

// VALUES
// Two rails per word, one lane per pattern: one marks a known 1, zero a known 0,
// and neither an X.
struct Word {
  uint64_t one = 0, zero = 0;
};
inline bool operator==(const Word &a, const Word &b) { return a.one == b.one && a.zero == b.zero; }
inline bool operator!=(const Word &a, const Word &b) { return !(a == b); }
inline Word word_and(Word a, Word b) { return {a.one & b.one, a.zero | b.zero}; }
inline Word word_or(Word a, Word b) { return {a.one | b.one, a.zero & b.zero}; }
inline Word word_not(Word a) { return {a.zero, a.one}; }
inline Word word_xor(Word a, Word b) {
  return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
inline Word word_const(int value) { return value ? Word{~0ull, 0} : Word{0, ~0ull}; }
inline uint64_t word_differs(Word a, Word b) { return (a.one & b.zero) | (a.zero & b.one); }
inline uint64_t word_known(Word a) { return a.one | a.zero; }

// Postfix programs: an input index, or one of these operators
enum : int16_t { OP_NOT = -1, OP_AND = -2, OP_OR = -3, OP_XOR = -4, OP_ZERO = -5, OP_ONE = -6, OP_X = -7 };
using Program = std::vector<int16_t>;

// MODEL
// The flat netlist as netlist.py writes it.
struct CellType {
  std::string name, kind;  // comb, ff, latch, clock_gate, macro
  std::vector<std::string> inputs, outputs;
  std::vector<Program> functions;          // comb outputs
  std::vector<int> storage_output;         // ff and latch outputs: 0 state, 1 inverse
  std::map<std::string, Program> storage;  // clocked_on, next_state, clear, preset, enable, data_in
  int clock_pin = -1;                      // clock gate's clock input
  int scan_in_pin = -1, scan_enable_pin = -1, data_pin = -1;  // from the pins' nextstate_type
  bool buffer = false, inverter = false;   // one input, function A or !A
};

struct Instance {
  std::string name;
  int type;
  std::vector<int> pins;  // inputs then outputs, -1 when unconnected
};

struct ChainItem {
  bool lockup;
  int instance;
};

struct ChainDefinition {
  int index;
  std::string scan_in, scan_out;
  std::vector<ChainItem> items;
};

struct Model {
  std::string top;
  std::vector<CellType> types;
  std::vector<Instance> instances;
  std::vector<std::string> net_names;
  std::vector<std::pair<std::string, int>> inputs, outputs;
  std::vector<ChainDefinition> chains;
  std::map<std::string, long> empty_cells;
  std::unordered_map<std::string, int> instance_index, net_index;
  // Derived
  std::vector<std::pair<int, int>> driver;               // net -> (instance, pin), instance -1 for an input port
  std::vector<std::vector<std::pair<int, int>>> readers;  // net -> (instance, pin)
  std::vector<int> output_port_of;                       // net -> count of output ports on it
  void load(const std::string &path);
  int input_count(int instance) const { return (int)types[instances[instance].type].inputs.size(); }
  std::string pin_name(int instance, int pin) const;
  // A net by its name, or by a cell pin as instance/PIN; -1 if neither
  int find_net(const std::string &name) const;
};

// SETTINGS
struct Settings {
  std::map<std::string, int> capture_inputs;   // fixed input values in capture
  std::map<std::string, int> shift_inputs;     // fixed input values in shift
  std::map<std::string, int> capture_forced;   // nets held at their driver in capture
  std::map<std::string, int> shift_forced;
  std::vector<std::string> clocks;             // clock ports: clk first, then hclk, then tck
  std::string partition_prefix;                // instances of the partition level start with it
  std::vector<std::string> tck_outputs;        // outputs driven from the TAP
  bool macro_read_x = false;                   // SRAM read outputs X instead of 0
  // Ports that reach the tester, as names or as prefixes ending in *. When
  // they are given, every other port is functional.
  std::vector<std::string> tester_pins;
  bool ports_x = false;                        // functional inputs X and outputs unobserved
  bool wrapper = false;                        // every functional port has a wrapper cell
  bool functional(const std::string &port) const;
};

// STRUCTURE
// Clock network, storage and chain structure, shared by the circuits.
enum StorageKind { STORAGE_SCAN, STORAGE_LOCKUP, STORAGE_PLAIN };

struct Storage {
  int instance;
  StorageKind kind;
  int domain = -1;                  // index into Settings::clocks, -1 unclocked
  int inversions = 0;
  std::vector<int> clock_gates;     // clock gate instances on the clock path
  std::vector<std::pair<int, int>> clock_pins;  // (instance, pin) of clock tree pins on the path
  int chain = -1, position = -1;
};

struct Hop {
  // A path between two chain stages: cells in order from the source, with the
  // input pin the path enters and the output pin it leaves.
  std::vector<std::pair<int, int>> cells;  // (instance, input pin)
  int source = -1;      // storage index of the previous stage, -1 for the scan input port
  int inversions = 0;
};

struct Chain {
  int index;
  std::string scan_in, scan_out;
  int in_net = -1, out_net = -1;
  std::vector<int> stages;           // storage indices of scan flops, scan-in end first
  std::vector<Hop> hops;             // hops[k] ends at stage k; hops[stages.size()] ends at scan_out
  std::vector<int> lockups;          // storage indices
  std::vector<int> parity_in;        // inversions from scan_in to each stage
  std::vector<int> parity_out;       // inversions from each stage to scan_out
};

struct Structure {
  const Model &model;
  const Settings &settings;
  std::vector<char> clock_net;             // net is part of a clock tree
  std::vector<char> clock_cell;            // instance is a clock tree buffer, inverter or gate
  std::vector<int> storage_of;             // instance -> storage index or -1
  std::vector<Storage> storage;
  std::vector<Chain> chains;
  std::vector<std::vector<int>> clock_pin_stages;  // per (instance) list of storage below, indexed via map
  std::map<std::pair<int, int>, std::vector<int>> clock_pin_loads;  // clock tree pin -> storage below it
  Structure(const Model &model, const Settings &settings);
  void trace_chains(std::vector<std::string> &errors);
};

// CIRCUIT
// Gates of one procedure. Every gate drives one net.
enum GateKind : uint8_t { G_INPUT, G_STATE, G_CONST0, G_CONST1, G_X, G_LOGIC };
enum Procedure { P_SHIFT, P_CAPTURE_CLK, P_CAPTURE_HCLK, P_LAUNCH_CLK };

struct Gate {
  GateKind kind;
  int out;
  int first, count;     // inputs in Circuit::inputs
  int program = -1;
  int instance = -1;    // cell it models, -1 for virtual gates
  int source = -1;      // G_INPUT: input port index; G_STATE: storage index
  int level = 0;
  int frame = 0;
};

// Prime implicants of a program's one and zero sets, and of its difference in
// each input, as (free inputs, values) pairs
struct Implicants {
  bool valid = false;
  std::vector<std::pair<int, int>> primes[2];
  std::vector<std::vector<std::pair<int, int>>> differences;
};
std::vector<std::pair<int, int>> prime_implicants(const std::vector<char> &on, int inputs);

struct Circuit {
  const Model &model;
  const Structure &structure;
  Procedure procedure;
  int frames = 1;
  std::vector<Gate> gates;
  std::vector<int> inputs;             // gate input nets
  std::vector<int16_t> input_pins;     // the cell pin each gate input models, -1 virtual
  std::vector<Program> programs;
  std::vector<std::vector<uint64_t>> tables;  // truth table per program (input count <= 8)
  std::vector<int> program_inputs;
  int net_count = 0;
  std::vector<int> driver;                     // net -> gate
  std::vector<std::vector<std::pair<int, int>>> fanout;  // net -> (gate, position)
  std::vector<std::vector<int>> net_map;       // frame -> model net -> circuit net
  std::vector<std::vector<int>> state_net;     // frame -> storage -> state net
  std::vector<std::vector<int>> next_net;      // frame -> storage -> next state net
  std::vector<std::vector<int>> enable_net;    // frame -> clock gate instance -> enable net (map)
  std::vector<int> order;                      // gates by level
  int max_level = 0;
  int levelize_loops = 0;
  std::vector<char> observed;                  // net is observed
  std::vector<int> observed_nets;
  std::vector<int> free_inputs;                // G_INPUT gates, in port order
  std::vector<int> scan_state_gates;           // G_STATE gates of scan cells (frame 0)
  std::vector<std::vector<int>> instance_gates;  // instance -> gates of the last frame
  std::vector<std::vector<int>> instance_gates_first;  // instance -> gates of frame 0
  // ports_driven builds the circuit with the functional inputs free and the
  // functional outputs observed, whatever Settings::ports_x says.
  bool ports_x = false;                        // functional inputs are X sources here
  Circuit(const Model &model, const Structure &structure, const Settings &settings, Procedure procedure,
          bool ports_driven = false);
  int add_net() { return net_count++; }
  int add_program(const Program &program, int inputs);
  std::vector<Implicants> implicant_cache;
  const Implicants &implicants(int program) const { return implicant_cache[program]; }
  void find_implicants();
  void levelize();
};

// Evaluate one gate from its input words
Word evaluate(const Circuit &circuit, const Gate &gate, const Word *values, int forced_position = -1,
              Word forced = Word());
Word run_program(const Program &program, const Word *inputs);

// FAULTS
enum FaultClass : uint8_t { C_LOGIC, C_SCAN, C_CLOCK, C_MACRO, C_TCK, C_NONSCAN, C_SPARE, C_HCLK, C_BIST, C_PORTS,
                            C_EXTEST, C_COUNT };
enum FaultStatus : uint8_t { S_UD, S_DT, S_DS, S_UT, S_AU, S_UX };

struct Fault {
  int instance;
  int16_t pin;
  uint8_t value;            // stuck-at value, or for transitions the value that stays (0 slow-to-rise)
  uint8_t fault_class = C_LOGIC;
  uint8_t status = S_UD;
  int representative = -1;  // collapsed class
  int pattern = -1;
  uint8_t pattern_set = 0;  // which procedure's pattern list
  int chain = -1;
  std::string reason;
};

// Where a fault sits in one circuit: a stem net, gate input positions, and for
// transitions the launch frame's net whose value must be the initial one.
struct Site {
  int stem = -1;
  std::vector<std::pair<int, int>> pins;
  int condition = -1;
  bool valid() const { return stem >= 0 || !pins.empty(); }
};
Site resolve_site(const Circuit &circuit, const Fault &fault);

// Good-machine simulation of 64 patterns
void simulate_good(const Circuit &circuit, std::vector<Word> &values);

// Single-fault propagation over a good simulation
struct Propagator {
  const Circuit &circuit;
  std::vector<Word> faulty;
  std::vector<uint32_t> stamp, queued;
  uint32_t current = 0;
  std::vector<std::vector<int>> buckets;
  std::vector<int> touched;
  explicit Propagator(const Circuit &circuit);
  // Lanes in which the fault is seen at an observed net; stop_early ends at the first.
  uint64_t run(const Site &site, int value, const std::vector<Word> &good, bool stop_early, uint64_t lanes = ~0ull);
  Word value(int net, const std::vector<Word> &good) const {
    return stamp[net] == current ? faulty[net] : good[net];
  }
};

// Static analysis of a capture circuit
struct Analysis {
  std::vector<Word> constants;       // every free source at X
  std::vector<Word> tie_constants;   // test-mode holds at X as well
  std::vector<char> observable;      // reaches an observed net past the constants
  std::vector<int> cc0, cc1, co;     // controllability and observability costs
  void run(const Circuit &circuit);
  std::vector<Word> pure_tie_constants;  // tie cells alone
  std::vector<char> observable_ties;       // the same with only ties and SRAM read outputs constant
  std::vector<char> observable_pure_ties;  // and with tie cells alone
  // level 0: every constant, 1: ties and SRAM read outputs, 2: tie cells alone
  bool sensitive(const Circuit &circuit, int gate, int position, int level = 0) const;
  // Why a site is constant at value, or unobservable: tie cells, SRAM read outputs or test mode
  std::string constant_reason(int net, int value) const;
  std::string blocked_reason(const Circuit &circuit, const Site &site) const;
};
const int COST_LIMIT = 1 << 24;

uint64_t table_mask(int input_count, int input, int value, int word);

// CHAIN TEST
// The flush is shifted through every chain and unloaded; each fault is
// simulated on the chains it touches, one lane per fault.
struct ChainTest {
  const Model &model;
  const Structure &structure;
  const Circuit &shift;
  int length = 0;                       // shift cycles of one load
  int cycles = 0;                       // load and unload
  std::vector<Word> base;               // shift-mode values with the chain data at X
  std::vector<std::vector<uint8_t>> state_trace, data_trace;  // per storage, per cycle: 0, 1, 2 for X
  std::vector<std::vector<uint8_t>> out_trace, in_trace;      // per chain, per cycle
  std::vector<std::string> flush, unload;                     // per chain, as in the patterns
  std::vector<std::string> errors;
  ChainTest(const Model &model, const Structure &structure, const Circuit &shift);
  void simulate_good();
  void check(std::vector<std::string> &errors);
  // Marks faults DS; returns the count.
  long simulate_faults(std::vector<Fault> &faults, const std::vector<int> &targets, int threads);
};

void parallel_for(int count, int threads, const std::function<void(int, int)> &body);

// TEST GENERATION
enum PodemResult { R_DETECTED, R_UNTESTABLE, R_ABORTED };

struct Podem {
  const Circuit &circuit;
  const Analysis &analysis;
  std::vector<Word> values;            // lane 0 the good machine, lane 1 the faulty one
  std::vector<std::pair<int, Word>> trail;
  std::vector<uint32_t> queued;
  uint32_t current = 0;
  std::vector<std::vector<int>> buckets;
  std::vector<int> carriers;           // nets that carried a difference, maybe stale
  Site site;
  int value = 0;
  bool touched_x = false;
  Podem(const Circuit &circuit, const Analysis &analysis);
  PodemResult run(const Site &site, int value, int limit, std::vector<std::pair<int, int>> &cube,
                  const std::vector<std::pair<int, int>> &preset = {});
 private:
  void assign(int net, Word word);
  void imply(std::vector<int> &gates);
  Word gate_value(int gate);
  bool objective(int &net, int &wanted);
  bool backtrace(int net, int wanted, int &source, int &source_value);
  bool detected() const;
  void undo(size_t mark);
};

// Fault universe, classes and collapsing
struct FaultSet {
  std::vector<Fault> faults;
  std::vector<int> representatives;
  std::vector<uint8_t> clock_domain_reach;  // per fault: bit d when its cell feeds storage of clock d
  std::vector<std::string> port;            // per fault: the functional port of an extest fault
};
FaultSet build_faults(const Model &model, const Structure &structure, const Settings &settings, bool transition);

// Proof of untestability with the z3 command line: good and faulty copies of
// the fault's cone, every source free (X sources too), asked for a difference
// at an observed net. unsat proves that no pattern of the circuit's procedure
// detects the fault.
enum ProofResult { PROOF_UNTESTABLE, PROOF_TESTABLE, PROOF_UNKNOWN };
// With a model asked for, a sat answer also gives the sources' values: (gate, value).
ProofResult prove_untestable(const Circuit &circuit, const Site &site, int value, const std::string &scratch,
                             long resource_limit, int timeout_seconds, size_t cone_limit,
                             std::vector<std::pair<int, int>> *model = nullptr);

// SEQUENTIAL SIMULATION
// A tester program as atpg/tap_program.py writes it: the drives and strobes
// of each point in time, in order.
struct TapProgram {
  struct Point {
    long long time = 0;
    int pattern = -1;
    std::vector<std::pair<int, int>> drives;   // (input port, 0, 1 or 2 for X)
    std::vector<std::pair<int, int>> strobes;  // (output port, expected value)
  };
  std::string path;
  std::vector<std::string> patterns, annotations;
  std::vector<Point> points;
  long strobe_count = 0;
};
TapProgram read_tap_program(const std::string &path, const Model &model);

struct FaultLane {
  int instance, pin, value, lane;
};

struct Bits32 {
  uint32_t one = 0, zero = 0;
};

struct SeqSim {
  enum Kind : uint8_t { K_COMB, K_FF, K_LATCH, K_CLOCK_GATE };
  struct Gate {
    int instance;
    Kind kind;
    std::vector<int> inputs;  // pins whose change re-evaluates the cell
    const Program *clear = nullptr, *preset = nullptr, *enable = nullptr, *data = nullptr;
    const Program *next = nullptr, *clocked = nullptr;
  };
  struct PinFault {
    int pin;
    uint64_t mask, ones;
  };
  struct Macro {
    struct Port {
      int clock, bist_clock, bist;
      int enable[2], write[2], read[2], address[2][8], data[2][32], mask[2][32];  // [0] functional, [1] BIST
      int out[32];
      Word previous;
      Word held[32];
    };
    int instance;
    Port ports[2];
    bool lanes = false;            // contents per lane once an access differs between lanes
    std::vector<Bits32> memory;    // 256 words, or 256 a lane
  };
  const Model &model;
  std::vector<Gate> gates;
  std::vector<int> gate_of, state_of, macro_of, flops, state_instances, level;
  std::vector<std::vector<int>> fanout;
  std::vector<char> clock_input;
  std::vector<Macro> macros;
  int max_level = 0, lowest = 0;
  long loops = 0;
  long evaluations = 0;
  std::vector<std::vector<int>> buckets;
  std::vector<char> queued;
  std::vector<Word> values, state, previous_clock;
  std::vector<uint64_t> stem_mask, stem_ones;
  std::vector<std::vector<int>> clock_readers;  // net -> flops clocked from it
  std::vector<std::vector<int>> data_readers;   // net -> flops whose next state reads it
  std::vector<int> clock_pin_of, fallback_flops;                // flop -> its clock pin, -1 when clocked_on is no plain pin
  std::vector<int> clock_dirty;                 // clock nets changed since the last edges
  std::vector<char> clock_marked, next_valid;
  std::vector<Word> previous_net, next_cached;
  std::vector<int> pin_fault_of;
  std::vector<std::vector<PinFault>> pin_faults;

  SeqSim(const Model &model, const std::vector<std::string> &clocks);
  // Every value X, the faults of the lanes in place
  void reset(const std::vector<FaultLane> &faults);
  void step(const TapProgram::Point &point);
  // Lanes whose strobed outputs differ from the expected values at this point
  uint64_t detected(const TapProgram::Point &point) const;
  Word value(int net) const { return values[net]; }

 private:
  Word pin(int instance, int p) const;
  void set(int net, Word value);
  void enqueue(int gate);
  Word run(const Program &program, int instance) const;
  void drive_outputs(int instance, Word stored);
  Word apply_async(int instance, Word stored) const;
  void evaluate_gate(int gate);
  void settle();
  Word clock_value(int gate) const;
  bool clock_edges();
  bool clock_macro(Macro &macro);
};

// Grades the TAP programs on the faults that the scan run in folder left
// undetected, and rewrites its stuck-at fault lists.
int grade_tap(const Model &model, const Structure &structure, const Settings &settings,
              const std::vector<std::string> &program_paths, const std::string &folder, int threads);
