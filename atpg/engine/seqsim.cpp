#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "engine.h"

// SEQUENTIAL SIMULATION OF TESTER PROGRAMS
// Every cell of the flat model is simulated as it is, clocks included:
// clock trees, clock gates and latches are logic, and a flop takes its next
// state when the clocked_on function of its pins rises. Values are three-valued
// with 64 lanes a word, one faulty machine per lane.

namespace {

inline Word merge(Word a, Word b) { return {a.one & b.one, a.zero & b.zero}; }
inline Word select(uint64_t mask, Word a, Word b) {
  return {(a.one & mask) | (b.one & ~mask), (a.zero & mask) | (b.zero & ~mask)};
}
inline Word force(Word value, uint64_t mask, uint64_t ones) {
  return {(value.one & ~mask) | (ones & mask), (value.zero & ~mask) | (~ones & mask)};
}
inline bool uniform(Word w) {
  return (w.one == 0 || w.one == ~0ull) && (w.zero == 0 || w.zero == ~0ull);
}

}  // namespace

TapProgram read_tap_program(const std::string &path, const Model &model) {
  TapProgram program;
  program.path = path;
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::map<int, int> input_of, output_of;  // program signal -> model port index
  std::string line;
  long long time = 0;
  int pattern = -1;
  auto point_at = [&](long long at) -> TapProgram::Point & {
    if (program.points.empty() || program.points.back().time != at) {
      program.points.emplace_back();
      program.points.back().time = at;
      program.points.back().pattern = pattern;
    }
    return program.points.back();
  };
  while (std::getline(file, line)) {
    std::istringstream words(line);
    std::string head;
    words >> head;
    if (head.empty()) continue;
    if (head == "S") {
      int number;
      std::string direction, name;
      words >> number >> direction >> name;
      auto &ports = direction == "in" ? model.inputs : model.outputs;
      int found = -1;
      for (size_t i = 0; i < ports.size(); i++)
        if (ports[i].first == name) found = (int)i;
      if (found < 0) throw std::runtime_error(path + ": signal " + name + " is no port of the model");
      (direction == "in" ? input_of : output_of)[number] = found;
    } else if (head == "A") {
      std::string rest;
      std::getline(words, rest);
      program.annotations.push_back(rest.substr(rest.find_first_not_of(' ')));
    } else if (head == "P") {
      std::string name;
      words >> name;
      program.patterns.push_back(name);
      pattern = (int)program.patterns.size() - 1;
    } else if (head == "V") {
      long long period;
      int count;
      words >> period >> count;
      std::vector<std::tuple<long long, int, int, int>> events;
      for (int i = 0; i < count; i++) {
        if (!std::getline(file, line)) throw std::runtime_error(path + ": vector cut short");
        long long at;
        int signal, action;
        if (!(std::istringstream(line) >> at >> signal >> action))
          throw std::runtime_error(path + ": cannot read " + line);
        events.emplace_back(at, action >= 3 ? 1 : 0, signal, action);
      }
      std::sort(events.begin(), events.end());
      for (auto &[at, rank, signal, action] : events) {
        TapProgram::Point &point = point_at(time + at);
        if (action <= 2) {
          auto found = input_of.find(signal);
          if (found == input_of.end()) throw std::runtime_error(path + ": drive of signal " + std::to_string(signal));
          point.drives.push_back({found->second, action});
        } else if (action == 3 || action == 4) {
          auto found = output_of.find(signal);
          if (found == output_of.end()) throw std::runtime_error(path + ": strobe of signal " + std::to_string(signal));
          point.strobes.push_back({found->second, action - 3});
          program.strobe_count++;
        } else {
          throw std::runtime_error(path + ": action " + std::to_string(action) + " outside TAP programs");
        }
      }
      time += period;
    } else {
      throw std::runtime_error(path + ": cannot read " + line);
    }
  }
  if (program.points.empty()) throw std::runtime_error(path + ": no vectors");
  return program;
}

SeqSim::SeqSim(const Model &model, const std::vector<std::string> &clocks) : model(model) {
  const int nets = (int)model.net_names.size();
  fanout.assign(nets, {});
  clock_input.assign(model.inputs.size(), 0);
  for (size_t i = 0; i < model.inputs.size(); i++)
    if (std::find(clocks.begin(), clocks.end(), model.inputs[i].first) != clocks.end()) clock_input[i] = 1;
  state_of.assign(model.instances.size(), -1);
  macro_of.assign(model.instances.size(), -1);
  pin_fault_of.assign(model.instances.size(), -1);

  // Gates: comb cells, latches, clock gates and the asynchronous part of flops
  for (size_t i = 0; i < model.instances.size(); i++) {
    const CellType &type = model.types[model.instances[i].type];
    if (type.kind == "macro") {
      macro_of[i] = (int)macros.size();
      Macro macro;
      macro.instance = (int)i;
      auto pin = [&](const std::string &name) {
        for (size_t p = 0; p < type.inputs.size(); p++)
          if (type.inputs[p] == name) return (int)p;
        for (size_t p = 0; p < type.outputs.size(); p++)
          if (type.outputs[p] == name) return (int)(type.inputs.size() + p);
        throw std::runtime_error("macro " + type.name + " has no pin " + name);
      };
      for (int port = 0; port < 2; port++) {
        std::string side = port == 0 ? "A_" : "B_";
        Macro::Port &p = macro.ports[port];
        p.clock = pin(side + "CLK");
        p.bist_clock = pin(side + "BIST_CLK");
        p.bist = pin(side + "BIST_EN");
        for (int b = 0; b < 2; b++) {
          std::string prefix = side + (b ? "BIST_" : "");
          p.enable[b] = pin(prefix + "MEN");
          p.write[b] = pin(prefix + "WEN");
          p.read[b] = pin(prefix + "REN");
          for (int k = 0; k < 8; k++) p.address[b][k] = pin(prefix + "ADDR[" + std::to_string(k) + "]");
          for (int k = 0; k < 32; k++) {
            p.data[b][k] = pin(prefix + "DIN[" + std::to_string(k) + "]");
            p.mask[b][k] = pin(prefix + "BM[" + std::to_string(k) + "]");
          }
        }
        for (int k = 0; k < 32; k++) p.out[k] = pin(side + "DOUT[" + std::to_string(k) + "]");
      }
      macros.push_back(macro);
      continue;
    }
    Gate gate;
    gate.instance = (int)i;
    gate.kind = type.kind == "ff" ? K_FF : type.kind == "latch" ? K_LATCH : type.kind == "clock_gate" ? K_CLOCK_GATE : K_COMB;
    auto program = [&](const char *name) -> const Program * {
      auto found = type.storage.find(name);
      return found == type.storage.end() ? nullptr : &found->second;
    };
    gate.clear = program("clear");
    gate.preset = program("preset");
    gate.enable = program("enable");
    gate.data = program("data_in");
    gate.next = program("next_state");
    gate.clocked = program("clocked_on");
    if (type.kind == "ff" || type.kind == "latch" || type.kind == "clock_gate") {
      state_of[i] = (int)state_instances.size();
      state_instances.push_back((int)i);
    }
    if (type.kind == "ff") {
      flops.push_back((int)i);
      // Only the asynchronous pins reach the outputs between clock edges
      std::vector<int> async;
      for (const char *name : {"clear", "preset"})
        if (type.storage.count(name))
          for (int16_t op : type.storage.at(name))
            if (op >= 0) async.push_back(op);
      gate.inputs = async;
    } else {
      for (int p = 0; p < (int)type.inputs.size(); p++) gate.inputs.push_back(p);
    }
    gates.push_back(gate);
  }
  gate_of.assign(model.instances.size(), -1);
  clock_readers.assign(nets, {});
  data_readers.assign(nets, {});
  clock_marked.assign(nets, 0);
  clock_pin_of.assign(model.instances.size(), -1);
  for (size_t g = 0; g < gates.size(); g++) {
    gate_of[gates[g].instance] = (int)g;
    if (gates[g].kind == K_FF) {
      const Instance &cell = model.instances[gates[g].instance];
      const Program &clocked = *gates[g].clocked;
      if (clocked.size() == 1 && clocked[0] >= 0) clock_pin_of[gates[g].instance] = clocked[0];
      else fallback_flops.push_back(gates[g].instance);
      for (int16_t op : clocked)
        if (op >= 0 && cell.pins[op] >= 0) clock_readers[cell.pins[op]].push_back(gates[g].instance);
      std::vector<char> seen(cell.pins.size(), 0);
      for (int16_t op : *gates[g].next)
        if (op >= 0 && !seen[op] && cell.pins[op] >= 0) {
          seen[op] = 1;
          data_readers[cell.pins[op]].push_back(gates[g].instance);
        }
    }
    const Instance &cell = model.instances[gates[g].instance];
    for (int p : gates[g].inputs)
      if (cell.pins[p] >= 0) fanout[cell.pins[p]].push_back((int)g);
  }

  // Levels, with any loop left at the level reached
  std::vector<int> net_level(nets, 0), pending(gates.size(), 0);
  std::vector<char> driven_by_gate(nets, 0);
  for (size_t g = 0; g < gates.size(); g++) {
    const Instance &cell = model.instances[gates[g].instance];
    const CellType &type = model.types[cell.type];
    for (size_t o = type.inputs.size(); o < cell.pins.size(); o++)
      if (cell.pins[o] >= 0) driven_by_gate[cell.pins[o]] = 1;
  }
  std::vector<int> ready;
  for (size_t g = 0; g < gates.size(); g++) {
    const Instance &cell = model.instances[gates[g].instance];
    for (int p : gates[g].inputs)
      if (cell.pins[p] >= 0 && driven_by_gate[cell.pins[p]]) pending[g]++;
    if (!pending[g]) ready.push_back((int)g);
  }
  level.assign(gates.size(), 0);
  size_t done = 0;
  while (done < gates.size()) {
    while (!ready.empty()) {
      int g = ready.back();
      ready.pop_back();
      done++;
      const Instance &cell = model.instances[gates[g].instance];
      int at = 0;
      for (int p : gates[g].inputs)
        if (cell.pins[p] >= 0) at = std::max(at, net_level[cell.pins[p]]);
      level[g] = at + 1;
      const CellType &type = model.types[cell.type];
      for (size_t o = type.inputs.size(); o < cell.pins.size(); o++) {
        int net = cell.pins[o];
        if (net < 0) continue;
        net_level[net] = level[g];
        for (int next : fanout[net])
          if (--pending[next] == 0) ready.push_back(next);
      }
    }
    if (done < gates.size()) {
      // A loop: the first gate still waiting is taken as it stands
      for (size_t g = 0; g < gates.size(); g++)
        if (pending[g] > 0) {
          pending[g] = 0;
          loops++;
          ready.push_back((int)g);
          break;
        }
    }
  }
  max_level = 0;
  for (int l : level) max_level = std::max(max_level, l);
  buckets.assign(max_level + 2, {});
  queued.assign(gates.size(), 0);
}

void SeqSim::reset(const std::vector<FaultLane> &faults) {
  next_valid.assign(model.instances.size(), 0);
  next_cached.assign(model.instances.size(), Word());
  values.assign(model.net_names.size(), Word());
  state.assign(state_instances.size(), Word());
  previous_clock.assign(model.instances.size(), Word());
  stem_mask.assign(model.net_names.size(), 0);
  stem_ones.assign(model.net_names.size(), 0);
  std::fill(pin_fault_of.begin(), pin_fault_of.end(), -1);
  pin_faults.clear();
  for (const FaultLane &fault : faults) {
    const Instance &cell = model.instances[fault.instance];
    int inputs = model.input_count(fault.instance);
    uint64_t bit = 1ull << fault.lane;
    if (fault.pin >= inputs) {
      int net = cell.pins[fault.pin];
      if (net < 0) continue;
      stem_mask[net] |= bit;
      if (fault.value) stem_ones[net] |= bit;
    } else {
      if (pin_fault_of[fault.instance] < 0) {
        pin_fault_of[fault.instance] = (int)pin_faults.size();
        pin_faults.emplace_back();
      }
      auto &list = pin_faults[pin_fault_of[fault.instance]];
      bool found = false;
      for (auto &entry : list)
        if (entry.pin == fault.pin) {
          entry.mask |= bit;
          if (fault.value) entry.ones |= bit;
          found = true;
        }
      if (!found) list.push_back({fault.pin, bit, fault.value ? bit : 0});
    }
  }
  for (Macro &macro : macros) {
    macro.lanes = false;
    macro.memory.assign(256, Bits32());
    for (int port = 0; port < 2; port++) {
      macro.ports[port].previous = Word();
      for (int k = 0; k < 32; k++) macro.ports[port].held[k] = Word();
    }
  }
  // Stuck nets hold from the start
  for (size_t n = 0; n < values.size(); n++)
    if (stem_mask[n]) values[n] = force(values[n], stem_mask[n], stem_ones[n]);
  for (size_t g = 0; g < gates.size(); g++) enqueue((int)g);
  settle();
  for (int f : flops) previous_clock[f] = clock_value(gate_of[f]);
  previous_net = values;
  for (int n : clock_dirty) clock_marked[n] = 0;
  clock_dirty.clear();
}

Word SeqSim::pin(int instance, int p) const {
  int net = model.instances[instance].pins[p];
  Word value = net >= 0 ? values[net] : Word();
  int list = pin_fault_of[instance];
  if (list >= 0)
    for (const PinFault &entry : pin_faults[list])
      if (entry.pin == p) value = force(value, entry.mask, entry.ones);
  return value;
}

void SeqSim::set(int net, Word value) {
  if (net < 0) return;
  if (stem_mask[net]) value = force(value, stem_mask[net], stem_ones[net]);
  if (value == values[net]) return;
  values[net] = value;
  for (int g : fanout[net]) enqueue(g);
  for (int f : data_readers[net]) next_valid[f] = 0;
  if (!clock_readers[net].empty() && !clock_marked[net]) {
    clock_marked[net] = 1;
    clock_dirty.push_back(net);
  }
}

void SeqSim::enqueue(int gate) {
  if (queued[gate]) return;
  queued[gate] = 1;
  buckets[level[gate]].push_back(gate);
  lowest = std::min(lowest, level[gate]);
}

Word SeqSim::run(const Program &program, int instance) const {
  Word local[24];
  const int n_in = model.input_count(instance);
  for (int p = 0; p < n_in; p++) local[p] = pin(instance, p);
  return run_program(program, local);
}

void SeqSim::drive_outputs(int instance, Word stored) {
  const Instance &cell = model.instances[instance];
  const CellType &type = model.types[cell.type];
  const int n_in = (int)type.inputs.size();
  for (size_t o = 0; o < type.outputs.size(); o++)
    set(cell.pins[n_in + o], type.storage_output[o] ? word_not(stored) : stored);
}

Word SeqSim::apply_async(int instance, Word stored) const {
  const Gate &gate = gates[gate_of[instance]];
  if (gate.clear) {
    Word clear = run(*gate.clear, instance);
    stored = select(clear.one, word_const(0), stored);
    stored = select(~clear.one & ~clear.zero, merge(stored, word_const(0)), stored);
  }
  if (gate.preset) {
    Word preset = run(*gate.preset, instance);
    stored = select(preset.one, word_const(1), stored);
    stored = select(~preset.one & ~preset.zero, merge(stored, word_const(1)), stored);
  }
  return stored;
}

void SeqSim::evaluate_gate(int g) {
  evaluations++;
  const Gate &gate = gates[g];
  const int instance = gate.instance;
  const Instance &cell = model.instances[instance];
  const CellType &type = model.types[cell.type];
  const int n_in = (int)type.inputs.size();
  if (gate.kind == K_COMB) {
    Word local[24];
    for (int p = 0; p < n_in; p++) local[p] = pin(instance, p);
    for (size_t o = 0; o < type.outputs.size(); o++) set(cell.pins[n_in + o], run_program(type.functions[o], local));
    return;
  }
  Word &stored = state[state_of[instance]];
  if (gate.kind == K_FF) {
    stored = apply_async(instance, stored);
    drive_outputs(instance, stored);
  } else if (gate.kind == K_LATCH) {
    Word enable = run(*gate.enable, instance);
    Word data = run(*gate.data, instance);
    stored = select(enable.one, data, select(enable.zero, stored, merge(stored, data)));
    stored = apply_async(instance, stored);
    drive_outputs(instance, stored);
  } else {
    // The enable latch is open while the clock is low
    Word clock = pin(instance, type.clock_pin);
    Word enable = run(*gate.enable, instance);
    stored = select(clock.zero, enable, select(clock.one, stored, merge(stored, enable)));
    Word out = word_and(clock, stored);
    for (size_t o = n_in; o < cell.pins.size(); o++) set(cell.pins[o], out);
  }
}

void SeqSim::settle() {
  long guard = 0;
  while (lowest <= max_level + 1) {
    int at = lowest;
    lowest = max_level + 2;
    for (int l = at; l <= max_level + 1; l++) {
      // A gate queued below l (a loop) restarts the sweep from there
      if (lowest < l) break;
      std::vector<int> bucket;
      bucket.swap(buckets[l]);
      for (int g : bucket) {
        queued[g] = 0;
        evaluate_gate(g);
        if (++guard > 200000000L) throw std::runtime_error("sequential simulation does not settle");
      }
    }
  }
}

Word SeqSim::clock_value(int gate) const { return run(*gates[gate].clocked, gates[gate].instance); }

// Flops and macros whose clock rose take their next state together, from the
// values before any of them changes.
bool SeqSim::clock_edges() {
  std::vector<std::pair<int, Word>> next;
  std::vector<int> dirty;
  dirty.swap(clock_dirty);
  auto capture = [&](int f, uint64_t certain, uint64_t maybe) {
    if (!(certain | maybe)) return;
    Word stored = state[state_of[f]];
    // The next state reads only data pins, so it holds until one changes
    if (next_valid[f] && next_cached[f] == stored) return;
    Word data = run(*gates[gate_of[f]].next, f);
    next_cached[f] = data;
    next_valid[f] = 1;
    Word result = select(certain, data, select(maybe, merge(stored, data), stored));
    if (result != stored) next.push_back({f, result});
  };
  for (int n : dirty) {
    clock_marked[n] = 0;
    Word before = previous_net[n], now = values[n];
    previous_net[n] = now;
    uint64_t certain = before.zero & now.one;
    uint64_t maybe = ~before.one & ~now.zero & ~certain;
    for (int f : clock_readers[n]) {
      int clock_pin = clock_pin_of[f];
      if (clock_pin < 0) continue;
      uint64_t stuck = 0;
      if (pin_fault_of[f] >= 0)
        for (const PinFault &entry : pin_faults[pin_fault_of[f]])
          if (entry.pin == clock_pin) stuck = entry.mask;
      capture(f, certain & ~stuck, maybe & ~stuck);
    }
  }
  for (int f : fallback_flops) {
    Word now = clock_value(gate_of[f]);
    Word before = previous_clock[f];
    previous_clock[f] = now;
    uint64_t certain = before.zero & now.one;
    capture(f, certain, ~before.one & ~now.zero & ~certain);
  }
  bool any = !next.empty();
  for (Macro &macro : macros) any = clock_macro(macro) || any;
  for (auto &[f, result] : next) {
    state[state_of[f]] = result;
    evaluate_gate(gate_of[f]);
  }
  for (Macro &macro : macros) {
    const Instance &cell = model.instances[macro.instance];
    for (int port = 0; port < 2; port++)
      for (int k = 0; k < 32; k++) set(cell.pins[macro.ports[port].out[k]], macro.ports[port].held[k]);
  }
  return any;
}

namespace {
// Lane l of a word as 1, 0 or 2
inline int lane_of(Word w, int l) { return ((w.one >> l) & 1) ? 1 : ((w.zero >> l) & 1) ? 0 : 2; }
}  // namespace

bool SeqSim::clock_macro(Macro &macro) {
  const int instance = macro.instance;
  bool any = false;
  // The reads of both ports see the contents before this edge's writes
  struct Access {
    bool active = false;
    int port;
    int lane;
    bool certain;
    int enable, write, read;
    int address_one, address_zero;
    Bits32 data, mask;
  };
  std::vector<Access> accesses;
  bool all_uniform = !macro.lanes;
  uint64_t certain_lanes[2], maybe_lanes[2];
  for (int port = 0; port < 2; port++) {
    Macro::Port &p = macro.ports[port];
    Word bist = pin(instance, p.bist);
    Word normal = pin(instance, p.clock), test = pin(instance, p.bist_clock);
    Word now = select(bist.one, test, select(bist.zero, normal, merge(normal, test)));
    Word before = p.previous;
    p.previous = now;
    certain_lanes[port] = before.zero & now.one;
    maybe_lanes[port] = ~before.one & ~now.zero & ~certain_lanes[port];
    if (!(certain_lanes[port] | maybe_lanes[port])) continue;
    any = true;
    if (!uniform(bist) || !uniform(before) || !uniform(now)) all_uniform = false;
    for (int b = 0; b < 2 && all_uniform; b++) {
      for (int k : {p.enable[b], p.write[b], p.read[b]})
        if (!uniform(pin(instance, k))) all_uniform = false;
      for (int k = 0; k < 8 && all_uniform; k++)
        if (!uniform(pin(instance, p.address[b][k]))) all_uniform = false;
      for (int k = 0; k < 32 && all_uniform; k++)
        if (!uniform(pin(instance, p.data[b][k])) || !uniform(pin(instance, p.mask[b][k]))) all_uniform = false;
    }
  }
  if (!any) return false;
  if (!all_uniform && !macro.lanes) {
    // One contents for every lane until a lane's access differs
    std::vector<Bits32> shared = macro.memory;
    macro.memory.assign(64 * 256, Bits32());
    for (int l = 0; l < 64; l++) std::copy(shared.begin(), shared.end(), macro.memory.begin() + l * 256);
    macro.lanes = true;
  }
  const int lane_count = macro.lanes ? 64 : 1;
  for (int port = 0; port < 2; port++) {
    Macro::Port &p = macro.ports[port];
    if (!(certain_lanes[port] | maybe_lanes[port])) continue;
    Word bist = pin(instance, p.bist);
    auto chosen = [&](int normal_pin, int test_pin) {
      Word normal = pin(instance, normal_pin), test = pin(instance, test_pin);
      return select(bist.one, test, select(bist.zero, normal, merge(normal, test)));
    };
    Word enable = chosen(p.enable[0], p.enable[1]), write = chosen(p.write[0], p.write[1]),
         read = chosen(p.read[0], p.read[1]);
    Word address[8], data[32], mask[32];
    for (int k = 0; k < 8; k++) address[k] = chosen(p.address[0][k], p.address[1][k]);
    for (int k = 0; k < 32; k++) {
      data[k] = chosen(p.data[0][k], p.data[1][k]);
      mask[k] = chosen(p.mask[0][k], p.mask[1][k]);
    }
    for (int l = 0; l < lane_count; l++) {
      uint64_t bit = 1ull << l;
      if (!((certain_lanes[port] | maybe_lanes[port]) & bit)) continue;
      Access access;
      access.active = true;
      access.port = port;
      access.lane = l;
      access.certain = certain_lanes[port] & bit;
      access.enable = lane_of(enable, l);
      access.write = lane_of(write, l);
      access.read = lane_of(read, l);
      access.address_one = access.address_zero = 0;
      for (int k = 0; k < 8; k++) {
        int v = lane_of(address[k], l);
        if (v == 1) access.address_one |= 1 << k;
        if (v == 0) access.address_zero |= 1 << k;
      }
      for (int k = 0; k < 32; k++) {
        int v = lane_of(data[k], l), m = lane_of(mask[k], l);
        if (v == 1) access.data.one |= 1u << k;
        if (v == 0) access.data.zero |= 1u << k;
        if (m == 1) access.mask.one |= 1u << k;
        if (m == 0) access.mask.zero |= 1u << k;
      }
      accesses.push_back(access);
    }
  }
  auto cell = [&](int lane, int address) -> Bits32 & { return macro.memory[(macro.lanes ? lane * 256 : 0) + address]; };
  auto matches = [](const Access &a, int address) {
    return (address & a.address_one) == a.address_one && (~address & a.address_zero & 0xff) == a.address_zero;
  };
  auto written = [](Bits32 old, const Access &a) {
    Bits32 word;
    word.one = (a.mask.one & a.data.one) | (a.mask.zero & old.one) | (old.one & a.data.one);
    word.zero = (a.mask.one & a.data.zero) | (a.mask.zero & old.zero) | (old.zero & a.data.zero);
    return word;
  };
  // Reads first, then writes
  std::vector<std::pair<int, Bits32>> reads(accesses.size());
  for (size_t i = 0; i < accesses.size(); i++) {
    const Access &a = accesses[i];
    Bits32 result;
    bool first = true;
    for (int address = 0; address < 256; address++) {
      if (!matches(a, address)) continue;
      Bits32 word = cell(a.lane, address);
      if (a.write != 0) {
        Bits32 w = written(word, a);
        word = a.write == 1 ? w : Bits32{word.one & w.one, word.zero & w.zero};
      }
      result = first ? word : Bits32{result.one & word.one, result.zero & word.zero};
      first = false;
    }
    reads[i] = {a.enable == 1 && a.read == 1 && a.certain ? 1 : (a.enable != 0 && a.read != 0 ? 2 : 0), result};
  }
  for (size_t i = 0; i < accesses.size(); i++) {
    const Access &a = accesses[i];
    if (a.enable == 0 || a.write == 0) continue;
    bool sure = a.enable == 1 && a.write == 1 && a.certain && (a.address_one | a.address_zero) == 0xff;
    for (int address = 0; address < 256; address++) {
      if (!matches(a, address)) continue;
      Bits32 &word = cell(a.lane, address);
      Bits32 w = written(word, a);
      word = sure ? w : Bits32{word.one & w.one, word.zero & w.zero};
    }
  }
  for (size_t i = 0; i < accesses.size(); i++) {
    const Access &a = accesses[i];
    if (reads[i].first == 0) continue;
    Macro::Port &p = macro.ports[a.port];
    uint64_t lanes = macro.lanes ? (1ull << a.lane) : ~0ull;
    for (int k = 0; k < 32; k++) {
      Word bit{(reads[i].second.one >> k) & 1 ? ~0ull : 0, (reads[i].second.zero >> k) & 1 ? ~0ull : 0};
      Word now = reads[i].first == 1 ? bit : merge(p.held[k], bit);
      p.held[k] = select(lanes, now, p.held[k]);
    }
  }
  return true;
}

void SeqSim::step(const TapProgram::Point &point) {
  bool clocks = false, data = false;
  for (auto &[input, action] : point.drives) (clock_input[input] ? clocks : data) = true;
  auto drive = [&](bool clock_pass) {
    for (auto &[input, action] : point.drives) {
      if ((bool)clock_input[input] != clock_pass) continue;
      set(model.inputs[input].second, action == 0 ? word_const(0) : action == 1 ? word_const(1) : Word());
    }
    settle();
    for (int round = 0; round < 8 && clock_edges(); round++) settle();
  };
  // Clock edges at this time sample the data from before it
  if (clocks) drive(true);
  if (data) drive(false);
}

uint64_t SeqSim::detected(const TapProgram::Point &point) const {
  uint64_t lanes = 0;
  for (auto &[output, expected] : point.strobes) {
    Word value = values[model.outputs[output].second];
    lanes |= expected ? value.zero : value.one;
  }
  return lanes;
}
