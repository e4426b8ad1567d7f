#include <algorithm>
#include <atomic>
#include <set>
#include <stdexcept>
#include <thread>

#include "engine.h"

void parallel_for(int count, int threads, const std::function<void(int, int)> &body) {
  // Fixed blocks, so that the work of an item never depends on the thread count.
  std::atomic<int> next(0);
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) {
    pool.emplace_back([&, t] {
      while (true) {
        int item = next.fetch_add(1);
        if (item >= count) break;
        body(item, t);
      }
    });
  }
  for (auto &thread : pool) thread.join();
}

static uint8_t code(Word word) { return (word.one & 1) ? 1 : (word.zero & 1) ? 0 : 2; }
static Word decode(uint8_t value) { return value == 2 ? Word() : word_const(value); }

ChainTest::ChainTest(const Model &model, const Structure &structure, const Circuit &shift)
    : model(model), structure(structure), shift(shift) {
  for (const Chain &chain : structure.chains) length = std::max(length, (int)chain.stages.size());
  cycles = 2 * length;
  base.assign(shift.net_count, Word());
  ::simulate_good(shift, base);
  for (const Chain &chain : structure.chains) {
    std::string bits;
    for (size_t i = 0; i < chain.stages.size(); i++) bits += ((i / 2) % 2) ? '1' : '0';
    flush.push_back(bits);
  }
}

// GOOD MACHINE
// Every storage cell starts at X. Load shifts the flush in, unload shifts it
// out with 0 at the scan inputs.
void ChainTest::simulate_good() {
  const size_t storage_count = structure.storage.size();
  state_trace.assign(storage_count, {});
  data_trace.assign(storage_count, {});
  out_trace.assign(structure.chains.size(), std::vector<uint8_t>(cycles + 1, 2));
  in_trace.assign(structure.chains.size(), std::vector<uint8_t>(cycles + 1, 0));
  std::map<std::string, int> port_index;
  for (size_t i = 0; i < model.inputs.size(); i++) port_index[model.inputs[i].first] = (int)i;
  std::vector<int> chain_of_port(model.inputs.size(), -1);
  for (size_t c = 0; c < structure.chains.size(); c++) {
    const Chain &chain = structure.chains[c];
    chain_of_port[port_index[chain.scan_in]] = (int)c;
    int padding = length - (int)chain.stages.size();
    for (int t = 0; t < cycles; t++) {
      int bit = t - padding;
      in_trace[c][t] = (t < length && bit >= 0) ? flush[c][bit] - '0' : 0;
    }
  }
  std::vector<int> data_net(storage_count, -1);
  std::vector<char> is_flop(storage_count, 0);
  for (size_t s = 0; s < storage_count; s++) {
    const Storage &cell = structure.storage[s];
    const CellType &type = model.types[model.instances[cell.instance].type];
    is_flop[s] = type.kind == "ff";
    state_trace[s].assign(cycles + 1, 2);
    if (cell.kind != STORAGE_SCAN) continue;
    if (type.data_pin >= 0 && model.instances[cell.instance].pins[type.data_pin] >= 0)
      data_net[s] = shift.net_map[0][model.instances[cell.instance].pins[type.data_pin]];
    data_trace[s].assign(cycles + 1, 2);
  }

  // SHIFT CONE
  // Everything that the scan stages' next states read except their data pins,
  // the scan outputs and the other storage, evaluated cycle by cycle. The data
  // pins follow afterwards, 64 cycles at a time.
  std::vector<char> in_cone(shift.gates.size(), 0);
  std::vector<int> work;
  auto mark_net = [&](int net) {
    int g = shift.driver[net];
    if (!in_cone[g]) {
      in_cone[g] = 1;
      work.push_back(g);
    }
  };
  for (size_t s = 0; s < storage_count; s++) {
    if (!is_flop[s]) continue;
    int next = shift.next_net[0][s];
    int g = shift.driver[next];
    in_cone[g] = 1;
    const Gate &gate = shift.gates[g];
    int data_pin = model.types[model.instances[structure.storage[s].instance].type].data_pin;
    for (int i = 0; i < gate.count; i++) {
      if (structure.storage[s].kind == STORAGE_SCAN && shift.input_pins[gate.first + i] == data_pin) continue;
      mark_net(shift.inputs[gate.first + i]);
    }
  }
  for (const Chain &chain : structure.chains) mark_net(shift.net_map[0][chain.out_net]);
  while (!work.empty()) {
    int g = work.back();
    work.pop_back();
    const Gate &gate = shift.gates[g];
    for (int i = 0; i < gate.count; i++) mark_net(shift.inputs[gate.first + i]);
  }
  std::vector<int> cone_order;
  for (int g : shift.order)
    if (in_cone[g]) cone_order.push_back(g);

  std::vector<Word> values = base;
  std::vector<Word> state(storage_count, Word());
  for (int t = 0; t <= cycles; t++) {
    for (int g : shift.free_inputs) {
      const Gate &gate = shift.gates[g];
      int c = chain_of_port[gate.source];
      values[gate.out] = c >= 0 ? word_const(in_trace[c][t]) : word_const(0);
    }
    for (size_t s = 0; s < storage_count; s++)
      if (is_flop[s]) values[shift.state_net[0][s]] = state[s];
    for (int g : cone_order) {
      const Gate &gate = shift.gates[g];
      if (gate.kind == G_LOGIC) values[gate.out] = evaluate(shift, gate, values.data());
    }
    for (size_t s = 0; s < storage_count; s++) state_trace[s][t] = code(state[s]);
    for (size_t c = 0; c < structure.chains.size(); c++)
      out_trace[c][t] = code(values[shift.net_map[0][structure.chains[c].out_net]]);
    for (size_t s = 0; s < storage_count; s++)
      if (is_flop[s]) state[s] = values[shift.next_net[0][s]];
  }

  // Data pins, one lane per cycle
  std::vector<Word> lanes(shift.net_count, Word());
  for (int first = 0; first <= cycles; first += 64) {
    int count = std::min(64, cycles + 1 - first);
    auto pack = [&](const std::vector<uint8_t> &trace) {
      Word word;
      for (int lane = 0; lane < count; lane++) {
        uint8_t value = trace[first + lane];
        if (value == 1) word.one |= 1ull << lane;
        else if (value == 0) word.zero |= 1ull << lane;
      }
      return word;
    };
    for (int g : shift.free_inputs) {
      const Gate &gate = shift.gates[g];
      int c = chain_of_port[gate.source];
      lanes[gate.out] = c >= 0 ? pack(in_trace[c]) : word_const(0);
    }
    for (size_t s = 0; s < storage_count; s++)
      if (is_flop[s]) lanes[shift.state_net[0][s]] = pack(state_trace[s]);
    ::simulate_good(shift, lanes);
    for (size_t s = 0; s < storage_count; s++) {
      if (data_net[s] < 0) continue;
      Word word = lanes[data_net[s]];
      for (int lane = 0; lane < count; lane++)
        data_trace[s][first + lane] = ((word.one >> lane) & 1) ? 1 : ((word.zero >> lane) & 1) ? 0 : 2;
    }
  }
  unload.clear();
  for (size_t c = 0; c < structure.chains.size(); c++) {
    std::string text;
    for (size_t i = 0; i < structure.chains[c].stages.size(); i++) {
      uint8_t value = out_trace[c][length + i];
      text += value == 2 ? 'X' : value ? 'H' : 'L';
    }
    unload.push_back(text);
  }
}

// The unload must be the flush, or its inverse through an odd chain.
void ChainTest::check(std::vector<std::string> &found) {
  for (size_t c = 0; c < structure.chains.size(); c++) {
    const Chain &chain = structure.chains[c];
    const std::string &expected = flush[c];
    int inverted = -1;
    for (size_t i = 0; i < expected.size(); i++) {
      char seen = unload[c][i];
      if (seen == 'X') {
        found.push_back("chain " + std::to_string(chain.index) + ": the flush unloads X at shift " +
                        std::to_string(i) + " (cell " + std::to_string(chain.stages.size() - i) + ", " +
                        model.instances[structure.storage[chain.stages[chain.stages.size() - 1 - i]].instance].name +
                        ")");
        break;
      }
      int bit = seen == 'H';
      int flip = bit ^ (expected[i] - '0');
      if (inverted < 0) inverted = flip;
      if (flip != inverted) {
        found.push_back("chain " + std::to_string(chain.index) + ": the flush unloads wrong data at shift " +
                        std::to_string(i) + " (cell " + std::to_string(chain.stages.size() - i) + ", " +
                        model.instances[structure.storage[chain.stages[chain.stages.size() - 1 - i]].instance].name +
                        ")");
        break;
      }
    }
  }
}

// FAULTY MACHINES
namespace {

enum ModKind : uint8_t { M_ENABLE, M_RESET, M_CLOCK, M_HOP };

struct Mod {
  int stage;         // index in the chain; chain length for the scan_out hop
  ModKind kind;
  Word value;        // M_ENABLE, M_RESET, M_CLOCK
  Word zero_out, one_out;  // M_HOP: what the hop gives for a 0 and a 1; frozen latches below
  bool frozen = false;
};

struct Job {
  int fault;
  int chain;
  std::vector<Mod> mods;
  int low, high;
};

struct StageModel {
  int instance;
  int gate;                      // next-state gate in the shift circuit
  Program program;               // over the cell's inputs, then clock and state
  int inputs;
  int enable_pin, reset_pin, scan_pin, data_pin;
  std::vector<Word> pin_base;
};

}  // namespace

long ChainTest::simulate_faults(std::vector<Fault> &faults, const std::vector<int> &targets, int threads) {
  const size_t chain_count = structure.chains.size();

  // STAGE MODELS
  std::vector<std::vector<StageModel>> stages(chain_count);
  std::map<int, std::pair<int, int>> stage_at;  // storage -> (chain, index)
  for (size_t c = 0; c < chain_count; c++) {
    const Chain &chain = structure.chains[c];
    for (size_t k = 0; k < chain.stages.size(); k++) {
      int s = chain.stages[k];
      stage_at[s] = {(int)c, (int)k};
      const Instance &cell = model.instances[structure.storage[s].instance];
      const CellType &type = model.types[cell.type];
      StageModel stage;
      stage.instance = structure.storage[s].instance;
      stage.inputs = (int)type.inputs.size();
      stage.enable_pin = type.scan_enable_pin;
      stage.scan_pin = type.scan_in_pin;
      stage.data_pin = type.data_pin;
      stage.reset_pin = -1;
      if (type.storage.count("clear"))
        for (int16_t op : type.storage.at("clear"))
          if (op >= 0) stage.reset_pin = op;
      int clock = stage.inputs, held = stage.inputs + 1;
      Program &program = stage.program;
      program.push_back((int16_t)clock);
      program.insert(program.end(), type.storage.at("next_state").begin(), type.storage.at("next_state").end());
      program.push_back(OP_AND);
      program.push_back((int16_t)clock);
      program.push_back(OP_NOT);
      program.push_back((int16_t)held);
      program.push_back(OP_AND);
      program.push_back(OP_OR);
      if (type.storage.count("clear")) {
        program.insert(program.end(), type.storage.at("clear").begin(), type.storage.at("clear").end());
        program.push_back(OP_NOT);
        program.push_back(OP_AND);
      }
      if (type.storage.count("preset")) {
        program.insert(program.end(), type.storage.at("preset").begin(), type.storage.at("preset").end());
        program.push_back(OP_OR);
      }
      for (int p = 0; p < stage.inputs; p++) {
        int net = cell.pins[p];
        stage.pin_base.push_back(net >= 0 ? base[shift.net_map[0][net]] : Word());
      }
      stage.gate = -1;
      for (int g : shift.instance_gates[stage.instance])
        if (shift.gates[g].out == shift.next_net[0][s]) stage.gate = g;
      stages[c].push_back(stage);
    }
  }

  // HOP CELLS
  // Each hop cell's gate in the shift circuit and the position of its path input.
  struct HopCell {
    int gate, position;
  };
  std::vector<std::vector<std::vector<HopCell>>> hop_cells(chain_count);
  std::map<std::pair<int, int>, std::vector<std::tuple<int, int, int>>> path_pins;  // (instance, pin) -> (c, hop, j)
  std::map<int, std::vector<std::tuple<int, int, int>>> side_nets;                    // model net -> (c, hop, j)
  for (size_t c = 0; c < chain_count; c++) {
    const Chain &chain = structure.chains[c];
    hop_cells[c].resize(chain.hops.size());
    for (size_t h = 0; h < chain.hops.size(); h++) {
      const Hop &hop = chain.hops[h];
      if (hop.source >= 0) {
        int instance = structure.storage[hop.source].instance;
        path_pins[{instance, model.input_count(instance)}].push_back({(int)c, (int)h, -1});
      }
      for (size_t j = 0; j < hop.cells.size(); j++) {
        auto [instance, pin] = hop.cells[j];
        const CellType &type = model.types[model.instances[instance].type];
        int gate = -1;
        for (int g : shift.instance_gates[instance]) {
          const Gate &candidate = shift.gates[g];
          if (type.kind == "latch") {
            if (candidate.out == shift.state_net[0][structure.storage_of[instance]]) gate = g;
          } else if (candidate.out == shift.net_map[0][model.instances[instance].pins[type.inputs.size()]]) {
            gate = g;
          }
        }
        if (gate < 0) throw std::runtime_error("chain test: no gate for hop cell " + model.instances[instance].name);
        hop_cells[c][h].push_back({gate, pin});
        path_pins[{instance, pin}].push_back({(int)c, (int)h, (int)j});
        path_pins[{instance, (int)type.inputs.size()}].push_back({(int)c, (int)h, (int)j});
        for (int p = 0; p < (int)type.inputs.size(); p++)
          if (p != pin && model.instances[instance].pins[p] >= 0)
            side_nets[model.instances[instance].pins[p]].push_back({(int)c, (int)h, (int)j});
      }
      if (h < chain.stages.size()) {
        const StageModel &stage = stages[c][h];
        path_pins[{stage.instance, stage.scan_pin}].push_back({(int)c, (int)h, (int)hop.cells.size()});
      }
    }
  }

  // Hop transfer for path inputs 0 and 1, with one change applied
  struct HopChange {
    int cell = -2;      // -1 the source net, j the output of cell j, size() the stage's pin
    int side_cell = -1, side_pin = -1;
    int input_cell = -1;
    Word value;
    Word side_value;
    bool side = false, stuck = false, input = false;
  };
  auto hop_transfer = [&](int c, int h, const HopChange &change, Word &zero_out, Word &one_out) {
    const std::vector<HopCell> &cells = hop_cells[c][h];
    const Hop &hop = structure.chains[c].hops[h];
    for (int start = 0; start < 2; start++) {
      Word value = word_const(start);
      if (change.stuck && change.cell == -1) value = change.value;
      for (size_t j = 0; j < cells.size(); j++) {
        const Gate &gate = shift.gates[cells[j].gate];
        Word local[24];
        for (int i = 0; i < gate.count; i++) local[i] = base[shift.inputs[gate.first + i]];
        local[cells[j].position] = value;
        if (change.input && change.input_cell == (int)j) local[cells[j].position] = change.value;
        if (change.side && change.side_cell == (int)j) {
          for (int i = 0; i < gate.count; i++)
            if (shift.input_pins[gate.first + i] == change.side_pin) local[i] = change.side_value;
        }
        value = run_program(shift.programs[gate.program], local);
        // The latch's output buffer is a separate gate, with the same value.
        if (change.stuck && change.cell == (int)j) value = change.value;
      }
      if (change.stuck && change.cell == (int)hop.cells.size()) value = change.value;
      (start ? one_out : zero_out) = value;
    }
  };

  // Control readers: nets read by a stage's enable or reset pin
  std::map<int, std::vector<std::pair<int, int>>> enable_readers, reset_readers;  // model net -> (c, k)
  for (size_t c = 0; c < chain_count; c++) {
    for (size_t k = 0; k < stages[c].size(); k++) {
      const StageModel &stage = stages[c][k];
      const Instance &cell = model.instances[stage.instance];
      if (stage.enable_pin >= 0 && cell.pins[stage.enable_pin] >= 0)
        enable_readers[cell.pins[stage.enable_pin]].push_back({(int)c, (int)k});
      if (stage.reset_pin >= 0 && cell.pins[stage.reset_pin] >= 0)
        reset_readers[cell.pins[stage.reset_pin]].push_back({(int)c, (int)k});
    }
  }
  // Circuit net -> model net, for frame 0
  std::vector<int> model_net(shift.net_count, -1);
  for (size_t n = 0; n < model.net_names.size(); n++) model_net[shift.net_map[0][n]] = (int)n;
  std::map<int, int> enable_gate_of;  // enable net -> clock gate instance
  for (size_t i = 0; i < model.instances.size(); i++)
    if (shift.enable_net[0][i] >= 0) enable_gate_of[shift.enable_net[0][i]] = (int)i;
  std::map<int, std::vector<int>> below_gate;  // clock gate instance -> storage
  for (size_t s = 0; s < structure.storage.size(); s++)
    for (int gate : structure.storage[s].clock_gates) below_gate[gate].push_back((int)s);
  // Lockup latch -> the hop it sits on
  std::map<int, std::pair<int, int>> lockup_hop;
  for (size_t c = 0; c < chain_count; c++)
    for (size_t h = 0; h < structure.chains[c].hops.size(); h++)
      for (auto [instance, pin] : structure.chains[c].hops[h].cells)
        if (structure.storage_of[instance] >= 0) lockup_hop[structure.storage_of[instance]] = {(int)c, (int)h};

  // EFFECTS OF EACH FAULT
  std::vector<std::vector<Job>> jobs_of(targets.size());
  std::vector<Propagator> propagators;
  for (int t = 0; t < threads; t++) propagators.emplace_back(shift);
  parallel_for((int)targets.size(), threads, [&](int item, int thread) {
    const Fault &fault = faults[targets[item]];
    std::map<int, std::vector<Mod>> by_chain;
    const Word stuck = word_const(fault.value);
    auto add = [&](int c, Mod mod) { by_chain[c].push_back(mod); };
    auto frozen_storage = [&](int s) {
      auto found = stage_at.find(s);
      if (found != stage_at.end()) {
        Mod mod;
        mod.stage = found->second.second;
        mod.kind = M_CLOCK;
        mod.value = word_const(0);
        add(found->second.first, mod);
        return;
      }
      auto hop = lockup_hop.find(s);
      if (hop != lockup_hop.end()) {
        Mod mod;
        mod.stage = hop->second.second;
        mod.kind = M_HOP;
        mod.frozen = true;
        add(hop->second.first, mod);
      }
    };
    // Clock tree pins stop the clock of everything below them.
    auto clock_loads = structure.clock_pin_loads.find({fault.instance, fault.pin});
    if (clock_loads != structure.clock_pin_loads.end()) {
      for (int s : clock_loads->second) frozen_storage(s);
    }
    // Pins on a shift path change that hop.
    auto path = path_pins.find({fault.instance, fault.pin});
    if (path != path_pins.end()) {
      int inputs = model.input_count(fault.instance);
      for (auto [c, h, j] : path->second) {
        HopChange change;
        change.value = stuck;
        if (j == -1) {
          change.stuck = true;
          change.cell = -1;
        } else if (j == (int)structure.chains[c].hops[h].cells.size()) {
          change.stuck = true;
          change.cell = j;
        } else if (fault.pin >= inputs) {
          change.stuck = true;
          change.cell = j;
        } else {
          change.input = true;
          change.input_cell = j;
        }
        Mod mod;
        mod.stage = h;
        mod.kind = M_HOP;
        hop_transfer(c, h, change, mod.zero_out, mod.one_out);
        add(c, mod);
      }
    }
    // Everything else through the shift circuit's control logic
    if (clock_loads == structure.clock_pin_loads.end()) {
      Site site = resolve_site(shift, fault);
      if (site.valid()) {
        Propagator &propagator = propagators[thread];
        propagator.run(site, fault.value, base, false);
        auto apply_net = [&](int model_net_index, Word value, int only_instance, int only_pin) {
          auto enable = enable_readers.find(model_net_index);
          if (enable != enable_readers.end()) {
            for (auto [c, k] : enable->second) {
              if (only_instance >= 0 && (stages[c][k].instance != only_instance || stages[c][k].enable_pin != only_pin))
                continue;
              Mod mod;
              mod.stage = k;
              mod.kind = M_ENABLE;
              mod.value = value;
              add(c, mod);
            }
          }
          auto reset = reset_readers.find(model_net_index);
          if (reset != reset_readers.end()) {
            for (auto [c, k] : reset->second) {
              if (only_instance >= 0 && (stages[c][k].instance != only_instance || stages[c][k].reset_pin != only_pin))
                continue;
              Mod mod;
              mod.stage = k;
              mod.kind = M_RESET;
              mod.value = value;
              add(c, mod);
            }
          }
          auto side = side_nets.find(model_net_index);
          if (side != side_nets.end()) {
            for (auto [c, h, j] : side->second) {
              auto [instance, path_pin] = structure.chains[c].hops[h].cells[j];
              const Instance &cell = model.instances[instance];
              for (int p = 0; p < (int)cell.pins.size() && p < model.input_count(instance); p++) {
                if (p == path_pin || cell.pins[p] != model_net_index) continue;
                if (only_instance >= 0 && (instance != only_instance || p != only_pin)) continue;
                HopChange change;
                change.side = true;
                change.side_cell = j;
                change.side_pin = p;
                change.side_value = value;
                Mod mod;
                mod.stage = h;
                mod.kind = M_HOP;
                hop_transfer(c, h, change, mod.zero_out, mod.one_out);
                add(c, mod);
              }
            }
          }
        };
        for (int net : propagator.touched) {
          Word value = propagator.faulty[net];
          if (model_net[net] >= 0) apply_net(model_net[net], value, -1, -1);
          auto gate = enable_gate_of.find(net);
          if (gate != enable_gate_of.end() && !(value.one & 1)) {
            for (int s : below_gate[gate->second]) {
              auto found = stage_at.find(s);
              if (found == stage_at.end()) continue;
              Mod mod;
              mod.stage = found->second.second;
              mod.kind = M_CLOCK;
              mod.value = value;
              add(found->second.first, mod);
            }
          }
        }
        if (fault.pin < model.input_count(fault.instance)) {
          int net = model.instances[fault.instance].pins[fault.pin];
          if (net >= 0) apply_net(net, stuck, fault.instance, fault.pin);
        }
      }
    }
    for (auto &[c, mods] : by_chain) {
      Job job;
      job.fault = targets[item];
      job.chain = c;
      job.mods = mods;
      job.low = (int)structure.chains[c].stages.size();
      job.high = 0;
      for (const Mod &mod : mods) {
        job.low = std::min(job.low, mod.stage);
        job.high = std::max(job.high, mod.stage);
      }
      jobs_of[item].push_back(job);
    }
  });

  // LANE WORDS
  std::vector<std::vector<Job>> per_chain(chain_count);
  for (auto &list : jobs_of)
    for (Job &job : list) per_chain[job.chain].push_back(job);
  struct Word64 {
    int chain;
    std::vector<const Job *> jobs;
  };
  std::vector<Word64> words;
  for (size_t c = 0; c < chain_count; c++) {
    std::stable_sort(per_chain[c].begin(), per_chain[c].end(),
                     [](const Job &a, const Job &b) { return a.low != b.low ? a.low < b.low : a.high < b.high; });
    for (size_t i = 0; i < per_chain[c].size(); i += 64) {
      Word64 word;
      word.chain = (int)c;
      for (size_t j = i; j < std::min(per_chain[c].size(), i + 64); j++) word.jobs.push_back(&per_chain[c][j]);
      words.push_back(word);
    }
  }
  std::vector<uint64_t> word_detected(words.size(), 0);
  parallel_for((int)words.size(), threads, [&](int item, int) {
    const Word64 &word = words[item];
    const int c = word.chain;
    const Chain &chain = structure.chains[c];
    const int stage_count = (int)chain.stages.size();
    int low = stage_count, high = 0;
    for (const Job *job : word.jobs) {
      low = std::min(low, job->low);
      high = std::max(high, job->high);
    }
    bool out_hop = high >= stage_count;
    int last = std::min(high, stage_count - 1);
    int first = std::min(low, last);
    int span = last - first + 1;
    // Per stage: enable, reset, clock; per hop: transfer words
    std::vector<Word> enable(span), reset(span), clock(span), hop_zero(span + 1), hop_one(span + 1);
    std::vector<uint64_t> frozen(span + 1, 0);
    for (int k = 0; k < span; k++) {
      const StageModel &stage = stages[c][first + k];
      enable[k] = stage.enable_pin >= 0 ? stage.pin_base[stage.enable_pin] : word_const(1);
      reset[k] = stage.reset_pin >= 0 ? stage.pin_base[stage.reset_pin] : word_const(1);
      clock[k] = word_const(1);
    }
    for (int k = 0; k <= span; k++) {
      int h = first + k;
      if (h > stage_count || (h == stage_count && !out_hop)) continue;
      HopChange none;
      hop_transfer(c, h, none, hop_zero[k], hop_one[k]);
    }
    for (size_t lane = 0; lane < word.jobs.size(); lane++) {
      uint64_t bit = 1ull << lane;
      auto put = [&](Word &target, Word value) {
        target.one = (target.one & ~bit) | (value.one & bit);
        target.zero = (target.zero & ~bit) | (value.zero & bit);
      };
      for (const Mod &mod : word.jobs[lane]->mods) {
        int k = mod.stage - first;
        switch (mod.kind) {
          case M_ENABLE: put(enable[k], mod.value); break;
          case M_RESET: put(reset[k], mod.value); break;
          case M_CLOCK: put(clock[k], word_and(clock[k], mod.value)); break;
          case M_HOP:
            if (mod.frozen) frozen[k] |= bit;
            else {
              put(hop_zero[k], mod.zero_out);
              put(hop_one[k], mod.one_out);
            }
            break;
        }
      }
    }
    auto transfer = [&](int k, Word in, Word variant) {
      Word out = word_or(word_and(in, hop_one[k]), word_and(word_not(in), hop_zero[k]));
      // word_and/or on a pass-through keep X where the input is X.
      Word held = variant;
      out.one = (out.one & ~frozen[k]) | (held.one & frozen[k]);
      out.zero = (out.zero & ~frozen[k]) | (held.zero & frozen[k]);
      return out;
    };
    uint64_t detected_both = ~0ull;
    for (int variant = 0; variant < 2; variant++) {
      Word start = word_const(variant);
      std::vector<Word> state(span, start);
      uint64_t detected = 0;
      for (int t = 0; t < cycles; t++) {
        // Observation before the edge
        if (out_hop) {
          if (t >= length && t < length + stage_count) {
            Word seen = transfer(span, state[span - 1], start);
            Word good = decode(out_trace[c][t]);
            detected |= word_differs(seen, good);
          }
        } else {
          int delay = stage_count - 1 - last;
          if (t + delay >= length && t + delay < length + stage_count) {
            Word good = decode(state_trace[chain.stages[last]][t]);
            detected |= word_differs(state[span - 1], good);
          }
        }
        Word upstream = first == 0 ? word_const(in_trace[c][t]) : decode(state_trace[chain.stages[first - 1]][t]);
        for (int k = span - 1; k >= 0; k--) {
          const StageModel &stage = stages[c][first + k];
          Word previous = k == 0 ? upstream : state[k - 1];
          Word local[24];
          for (int p = 0; p < stage.inputs; p++) local[p] = stage.pin_base[p];
          local[stage.scan_pin] = transfer(k, previous, start);
          if (stage.enable_pin >= 0) local[stage.enable_pin] = enable[k];
          if (stage.reset_pin >= 0) local[stage.reset_pin] = reset[k];
          if (stage.data_pin >= 0) local[stage.data_pin] = decode(data_trace[chain.stages[first + k]][t]);
          local[stage.inputs] = clock[k];
          local[stage.inputs + 1] = state[k];
          state[k] = run_program(stage.program, local);
        }
      }
      detected_both &= detected;
    }
    word_detected[item] = detected_both;
  });

  long count = 0;
  for (size_t w = 0; w < words.size(); w++) {
    for (size_t lane = 0; lane < words[w].jobs.size(); lane++) {
      if (!((word_detected[w] >> lane) & 1)) continue;
      Fault &fault = faults[words[w].jobs[lane]->fault];
      if (fault.status != S_DS) {
        fault.status = S_DS;
        fault.chain = structure.chains[words[w].chain].index;
        count++;
      } else {
        fault.chain = std::min(fault.chain, structure.chains[words[w].chain].index);
      }
    }
  }
  return count;
}
