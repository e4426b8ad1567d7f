#include <algorithm>
#include <set>
#include <stdexcept>

#include "engine.h"

Word run_program(const Program &program, const Word *inputs) {
  Word stack[32];
  int top = 0;
  for (int16_t op : program) {
    switch (op) {
      case OP_NOT: stack[top - 1] = word_not(stack[top - 1]); break;
      case OP_AND: top--; stack[top - 1] = word_and(stack[top - 1], stack[top]); break;
      case OP_OR: top--; stack[top - 1] = word_or(stack[top - 1], stack[top]); break;
      case OP_XOR: top--; stack[top - 1] = word_xor(stack[top - 1], stack[top]); break;
      case OP_ZERO: stack[top++] = word_const(0); break;
      case OP_ONE: stack[top++] = word_const(1); break;
      case OP_X: stack[top++] = Word(); break;
      default: stack[top++] = inputs[op];
    }
  }
  return stack[0];
}

Word evaluate(const Circuit &circuit, const Gate &gate, const Word *values, int forced_position, Word forced) {
  Word local[24];
  const int *nets = &circuit.inputs[gate.first];
  for (int i = 0; i < gate.count; i++) local[i] = values[nets[i]];
  if (forced_position >= 0) local[forced_position] = forced;
  return run_program(circuit.programs[gate.program], local);
}

int Circuit::add_program(const Program &program, int input_count) {
  for (size_t i = 0; i < programs.size(); i++)
    if (programs[i] == program && program_inputs[i] == input_count) return (int)i;
  programs.push_back(program);
  program_inputs.push_back(input_count);
  // Truth tables: the one rail and the zero rail, one lane per minterm
  std::vector<uint64_t> table;
  if (input_count <= 8) {
    int minterms = 1 << input_count;
    int words = (minterms + 63) / 64;
    table.assign(2 * words, 0);
    for (int w = 0; w < words; w++) {
      Word in[8];
      for (int i = 0; i < input_count; i++) {
        uint64_t bits = 0;
        for (int lane = 0; lane < 64; lane++) {
          int minterm = w * 64 + lane;
          if (minterm < minterms && ((minterm >> i) & 1)) bits |= 1ull << lane;
        }
        in[i] = {bits, ~bits};
      }
      Word out = run_program(program, in);
      uint64_t valid = minterms >= 64 ? ~0ull : ((1ull << minterms) - 1);
      table[w] = out.one & valid;
      table[words + w] = out.zero & valid;
    }
  }
  tables.push_back(table);
  return (int)programs.size() - 1;
}

static void append(Program &to, const Program &from) { to.insert(to.end(), from.begin(), from.end()); }

Circuit::Circuit(const Model &model, const Structure &structure, const Settings &settings, Procedure procedure,
                 bool ports_driven)
    : model(model), structure(structure), procedure(procedure) {
  frames = procedure == P_LAUNCH_CLK ? 2 : 1;
  ports_x = settings.ports_x && !ports_driven;
  const int nets = (int)model.net_names.size();
  net_map.assign(frames, std::vector<int>(nets));
  state_net.assign(frames, std::vector<int>(structure.storage.size(), -1));
  next_net.assign(frames, std::vector<int>(structure.storage.size(), -1));
  enable_net.assign(frames, std::vector<int>(model.instances.size(), -1));
  instance_gates.assign(model.instances.size(), {});
  instance_gates_first.assign(model.instances.size(), {});
  for (int f = 0; f < frames; f++)
    for (int n = 0; n < nets; n++) net_map[f][n] = add_net();

  const std::map<std::string, int> &fixed = procedure == P_SHIFT ? settings.shift_inputs : settings.capture_inputs;
  const std::map<std::string, int> &forced = procedure == P_SHIFT ? settings.shift_forced : settings.capture_forced;
  std::vector<char> scan_in_port(model.inputs.size(), 0);
  for (const ChainDefinition &chain : model.chains)
    for (size_t i = 0; i < model.inputs.size(); i++)
      if (model.inputs[i].first == chain.scan_in) scan_in_port[i] = 1;
  auto pulses = [&](int domain) {
    if (domain == 0) return procedure == P_SHIFT || procedure == P_CAPTURE_CLK || procedure == P_LAUNCH_CLK;
    if (domain == 1) return procedure == P_SHIFT || procedure == P_CAPTURE_HCLK;
    return false;
  };

  auto add_gate = [&](GateKind kind, int out, const std::vector<int> &in, const std::vector<int16_t> &pins,
                      int program, int instance, int frame) {
    Gate gate;
    gate.kind = kind;
    gate.out = out;
    gate.first = (int)inputs.size();
    gate.count = (int)in.size();
    gate.program = program;
    gate.instance = instance;
    gate.frame = frame;
    inputs.insert(inputs.end(), in.begin(), in.end());
    input_pins.insert(input_pins.end(), pins.begin(), pins.end());
    gates.push_back(gate);
    if (instance >= 0) {
      if (frame == frames - 1) instance_gates[instance].push_back((int)gates.size() - 1);
      if (frame == 0) instance_gates_first[instance].push_back((int)gates.size() - 1);
    }
    return (int)gates.size() - 1;
  };
  const int buffer_program = add_program(Program{0}, 1);
  const int inverter_program = add_program(Program{0, OP_NOT}, 1);

  for (int f = 0; f < frames; f++) {
    const std::vector<int> &map = net_map[f];
    int undriven = add_net();
    add_gate(G_X, undriven, {}, {}, -1, -1, f);
    auto net_of = [&](int model_net) { return model_net < 0 ? undriven : map[model_net]; };

    // INPUT PORTS
    for (size_t i = 0; i < model.inputs.size(); i++) {
      const auto &[name, net] = model.inputs[i];
      int gate;
      if (structure.clock_net[net]) {
        gate = add_gate(G_CONST0, map[net], {}, {}, -1, -1, f);
      } else if (fixed.count(name)) {
        gate = add_gate(fixed.at(name) ? G_CONST1 : G_CONST0, map[net], {}, {}, -1, -1, f);
      } else if (ports_x && settings.functional(name)) {
        // Inside the chip other logic drives a functional input, in shift and
        // in every capture frame, so it is an X source.
        gate = add_gate(G_X, map[net], {}, {}, -1, -1, f);
        gates[gate].source = (int)i;
      } else if (procedure == P_SHIFT && !scan_in_port[i]) {
        gate = add_gate(G_CONST0, map[net], {}, {}, -1, -1, f);
      } else {
        gate = add_gate(G_INPUT, map[net], {}, {}, -1, -1, f);
        gates[gate].source = (int)i;
        if (f == 0) free_inputs.push_back(gate);
      }
    }

    // Clock gate enables are read by the storage below them, whatever the order.
    for (size_t i = 0; i < model.instances.size(); i++)
      if (model.types[model.instances[i].type].kind == "clock_gate") enable_net[f][i] = add_net();

    // CELLS
    for (size_t i = 0; i < model.instances.size(); i++) {
      const Instance &cell = model.instances[i];
      const CellType &type = model.types[cell.type];
      const int n_in = (int)type.inputs.size();
      std::vector<int> in;
      std::vector<int16_t> pins;
      for (int p = 0; p < n_in; p++) {
        in.push_back(net_of(cell.pins[p]));
        pins.push_back((int16_t)p);
      }
      if (structure.clock_cell[i]) {
        // Clock tree cells hold their outputs at the level before the pulse.
        for (size_t o = n_in; o < cell.pins.size(); o++)
          if (cell.pins[o] >= 0) add_gate(G_CONST0, map[cell.pins[o]], {}, {}, -1, (int)i, f);
        if (type.kind == "clock_gate") {
          int out = enable_net[f][i];
          add_gate(G_LOGIC, out, in, pins, add_program(type.storage.at("enable"), n_in), (int)i, f);
        }
        continue;
      }
      if (type.kind == "comb") {
        for (size_t o = 0; o < type.outputs.size(); o++) {
          int net = cell.pins[n_in + o];
          int out = net >= 0 ? map[net] : add_net();
          add_gate(G_LOGIC, out, in, pins, add_program(type.functions[o], n_in), (int)i, f);
        }
      } else if (type.kind == "clock_gate") {
        // A clock gate off the clock tree: its enable is kept, its output is X.
        int out = enable_net[f][i];
        add_gate(G_LOGIC, out, in, pins, add_program(type.storage.at("enable"), n_in), (int)i, f);
        for (size_t o = n_in; o < cell.pins.size(); o++)
          if (cell.pins[o] >= 0) add_gate(G_X, map[cell.pins[o]], {}, {}, -1, (int)i, f);
      } else if (type.kind == "macro") {
        // Read outputs are 0 in test mode, or X where the protocol does not make them 0.
        for (size_t o = n_in; o < cell.pins.size(); o++)
          if (cell.pins[o] >= 0)
            add_gate(settings.macro_read_x ? G_X : G_CONST0, map[cell.pins[o]], {}, {}, -1, (int)i, f);
      } else if (type.kind == "latch") {
        Program program;
        append(program, type.storage.at("enable"));
        append(program, type.storage.at("data_in"));
        program.push_back(OP_AND);
        append(program, type.storage.at("enable"));
        program.push_back(OP_NOT);
        program.push_back(OP_X);
        program.push_back(OP_AND);
        program.push_back(OP_OR);
        if (type.storage.count("clear")) {
          append(program, type.storage.at("clear"));
          program.push_back(OP_NOT);
          program.push_back(OP_AND);
        }
        if (type.storage.count("preset")) {
          append(program, type.storage.at("preset"));
          program.push_back(OP_OR);
        }
        int s = structure.storage_of[i];
        int state = add_net();
        state_net[f][s] = state;
        next_net[f][s] = state;
        add_gate(G_LOGIC, state, in, pins, add_program(program, n_in), (int)i, f);
        for (size_t o = 0; o < type.outputs.size(); o++) {
          int net = cell.pins[n_in + o];
          if (net < 0) continue;
          add_gate(G_LOGIC, map[net], {state}, {-1}, type.storage_output[o] ? inverter_program : buffer_program,
                   (int)i, f);
        }
      } else if (type.kind == "ff") {
        int s = structure.storage_of[i];
        const Storage &storage = structure.storage[s];
        int state = add_net();
        state_net[f][s] = state;
        int state_gate;
        if (f > 0) {
          state_gate = add_gate(G_LOGIC, state, {next_net[f - 1][s]}, {-1}, buffer_program, -1, f);
        } else if (storage.kind == STORAGE_SCAN || procedure == P_SHIFT) {
          state_gate = add_gate(G_STATE, state, {}, {}, -1, -1, f);
          if (storage.kind == STORAGE_SCAN) scan_state_gates.push_back(state_gate);
        } else {
          state_gate = add_gate(G_X, state, {}, {}, -1, -1, f);
        }
        gates[state_gate].source = s;
        for (size_t o = 0; o < type.outputs.size(); o++) {
          int net = cell.pins[n_in + o];
          if (net < 0) continue;
          add_gate(G_LOGIC, map[net], {state}, {-1}, type.storage_output[o] ? inverter_program : buffer_program,
                   (int)i, f);
        }
        // Next state: clear, preset, then the clock gates' enables choose between
        // the next_state function and the held value.
        std::vector<int> capture_in = in;
        std::vector<int16_t> capture_pins = pins;
        for (int gate_instance : storage.clock_gates) {
          capture_in.push_back(enable_net[f][gate_instance]);
          capture_pins.push_back(-1);
        }
        int state_position = (int)capture_in.size();
        capture_in.push_back(state);
        capture_pins.push_back(-1);
        Program program;
        if (pulses(storage.domain)) {
          if (storage.clock_gates.empty()) {
            append(program, type.storage.at("next_state"));
          } else {
            Program enable;
            for (size_t g = 0; g < storage.clock_gates.size(); g++) {
              enable.push_back((int16_t)(n_in + g));
              if (g > 0) enable.push_back(OP_AND);
            }
            append(program, enable);
            append(program, type.storage.at("next_state"));
            program.push_back(OP_AND);
            append(program, enable);
            program.push_back(OP_NOT);
            program.push_back((int16_t)state_position);
            program.push_back(OP_AND);
            program.push_back(OP_OR);
          }
        } else {
          program.push_back((int16_t)state_position);
        }
        if (type.storage.count("clear")) {
          append(program, type.storage.at("clear"));
          program.push_back(OP_NOT);
          program.push_back(OP_AND);
        }
        if (type.storage.count("preset")) {
          append(program, type.storage.at("preset"));
          program.push_back(OP_OR);
        }
        int next = add_net();
        next_net[f][s] = next;
        add_gate(G_LOGIC, next, capture_in, capture_pins, add_program(program, (int)capture_in.size()), (int)i, f);
      }
    }
  }

  // NETS HELD AT THEIR DRIVER
  // The driving gate keeps a net of its own, so its inputs are unobserved there.
  for (int f = 0; f < frames; f++) {
    for (auto &[name, value] : forced) {
      int found = model.find_net(name);
      if (found < 0) throw std::runtime_error("no net or cell pin " + name + " to hold");
      int net = net_map[f][found];
      for (auto &gate : gates)
        if (gate.out == net) gate.out = add_net();
      add_gate(value ? G_CONST1 : G_CONST0, net, {}, {}, -1, -1, f);
    }
  }

  // DRIVERS
  driver.assign(net_count, -1);
  for (size_t g = 0; g < gates.size(); g++) {
    if (driver[gates[g].out] >= 0)
      throw std::runtime_error("circuit: net " + std::to_string(gates[g].out) + " driven twice");
    driver[gates[g].out] = (int)g;
  }
  for (int n = 0; n < net_count; n++) {
    if (driver[n] < 0) {
      add_gate(G_X, n, {}, {}, -1, -1, 0);
      driver[n] = (int)gates.size() - 1;
    }
  }
  fanout.assign(net_count, {});
  for (size_t g = 0; g < gates.size(); g++)
    for (int i = 0; i < gates[g].count; i++) fanout[inputs[gates[g].first + i]].push_back({(int)g, i});

  // OBSERVATION
  observed.assign(net_count, 0);
  if (procedure == P_CAPTURE_CLK || procedure == P_CAPTURE_HCLK) {
    // Functional outputs meet other logic inside the chip, not the tester.
    for (auto &output : model.outputs)
      if (!(ports_x && settings.functional(output.first))) observed[net_map[0][output.second]] = 1;
  }
  if (procedure != P_SHIFT) {
    for (size_t s = 0; s < structure.storage.size(); s++)
      if (structure.storage[s].kind == STORAGE_SCAN) observed[next_net[frames - 1][s]] = 1;
  }
  for (int n = 0; n < net_count; n++)
    if (observed[n]) observed_nets.push_back(n);
  levelize();
  find_implicants();
}

void Circuit::levelize() {
  std::vector<int> pending(gates.size(), 0);
  std::vector<int> ready;
  for (size_t g = 0; g < gates.size(); g++) {
    gates[g].level = 0;
    pending[g] = gates[g].kind == G_LOGIC ? gates[g].count : 0;
    if (pending[g] == 0) ready.push_back((int)g);
  }
  order.clear();
  std::vector<char> done(gates.size(), 0);
  size_t head = 0;
  size_t search = 0;
  while (true) {
    while (head < ready.size()) {
      int g = ready[head++];
      done[g] = 1;
      order.push_back(g);
      for (auto [reader, position] : fanout[gates[g].out]) {
        if (gates[reader].kind != G_LOGIC) continue;
        gates[reader].level = std::max(gates[reader].level, gates[g].level + 1);
        if (--pending[reader] == 0) ready.push_back(reader);
      }
    }
    if (order.size() == gates.size()) break;
    // A gate on a combinational loop is read as X, which breaks the loop.
    while (done[search] || pending[search] == 0) search++;
    gates[search].kind = G_X;
    gates[search].level = 0;
    pending[search] = 0;
    ready.push_back((int)search);
    levelize_loops++;
  }
  max_level = 0;
  for (auto &gate : gates) max_level = std::max(max_level, gate.level);
}

std::vector<std::pair<int, int>> prime_implicants(const std::vector<char> &on, int inputs) {
  // Quine-McCluskey on a truth table of up to eight inputs
  std::set<std::pair<int, int>> terms, primes;
  for (int m = 0; m < (1 << inputs); m++)
    if (on[m]) terms.insert({0, m});
  while (!terms.empty()) {
    std::set<std::pair<int, int>> merged, used;
    for (auto first : terms) {
      for (int bit = 0; bit < inputs; bit++) {
        if ((first.first >> bit) & 1 || (first.second >> bit) & 1) continue;
        std::pair<int, int> second{first.first, first.second | (1 << bit)};
        if (!terms.count(second)) continue;
        merged.insert({first.first | (1 << bit), first.second});
        used.insert(first);
        used.insert(second);
      }
    }
    for (auto term : terms)
      if (!used.count(term)) primes.insert(term);
    terms.swap(merged);
  }
  return std::vector<std::pair<int, int>>(primes.begin(), primes.end());
}

void Circuit::find_implicants() {
  implicant_cache.assign(programs.size(), Implicants());
  for (size_t p = 0; p < programs.size(); p++) {
    const std::vector<uint64_t> &table = tables[p];
    int n = program_inputs[p];
    if (table.empty()) continue;
    Implicants &result = implicant_cache[p];
    result.valid = true;
    int words = (int)table.size() / 2;
    std::vector<char> on(1 << n), off(1 << n);
    for (int m = 0; m < (1 << n); m++) {
      on[m] = (table[m / 64] >> (m % 64)) & 1;
      off[m] = (table[words + m / 64] >> (m % 64)) & 1;
    }
    result.primes[1] = prime_implicants(on, n);
    result.primes[0] = prime_implicants(off, n);
    result.differences.resize(n);
    for (int i = 0; i < n; i++) {
      std::vector<char> difference(1 << n, 0);
      for (int m = 0; m < (1 << n); m++) {
        int partner = m ^ (1 << i);
        if ((on[m] && off[partner]) || (off[m] && on[partner])) difference[m & ~(1 << i)] = 1;
      }
      result.differences[i] = prime_implicants(difference, n);
    }
  }
}
