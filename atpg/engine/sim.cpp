#include <algorithm>

#include "engine.h"

Site resolve_site(const Circuit &circuit, const Fault &fault) {
  Site site;
  const Model &model = circuit.model;
  const Instance &cell = model.instances[fault.instance];
  int inputs = model.input_count(fault.instance);
  int net = cell.pins[fault.pin];
  if (net < 0 || circuit.structure.clock_net[net]) return site;
  int last = circuit.frames - 1;
  if (fault.pin >= inputs) {
    site.stem = circuit.net_map[last][net];
  } else {
    for (int g : circuit.instance_gates[fault.instance]) {
      const Gate &gate = circuit.gates[g];
      for (int i = 0; i < gate.count; i++)
        if (circuit.input_pins[gate.first + i] == fault.pin) site.pins.push_back({g, i});
    }
  }
  if (circuit.frames > 1) site.condition = circuit.net_map[0][net];
  return site;
}

void simulate_good(const Circuit &circuit, std::vector<Word> &values) {
  for (int g : circuit.order) {
    const Gate &gate = circuit.gates[g];
    switch (gate.kind) {
      case G_LOGIC: values[gate.out] = evaluate(circuit, gate, values.data()); break;
      case G_CONST0: values[gate.out] = word_const(0); break;
      case G_CONST1: values[gate.out] = word_const(1); break;
      case G_X: values[gate.out] = Word(); break;
      default: break;  // sources are set by the caller
    }
  }
}

Propagator::Propagator(const Circuit &circuit) : circuit(circuit) {
  faulty.assign(circuit.net_count, Word());
  stamp.assign(circuit.net_count, 0);
  queued.assign(circuit.gates.size(), 0);
  buckets.assign(circuit.max_level + 1, {});
}

uint64_t Propagator::run(const Site &site, int value, const std::vector<Word> &good, bool stop_early, uint64_t lanes) {
  current++;
  touched.clear();
  uint64_t detected = 0;
  if (site.condition >= 0) {
    Word condition = good[site.condition];
    lanes &= value ? condition.one : condition.zero;
  }
  if (!lanes) return 0;
  const Word stuck = word_const(value);
  int low = circuit.max_level + 1, high = -1;
  auto schedule = [&](int gate) {
    if (queued[gate] == current) return;
    queued[gate] = current;
    int level = circuit.gates[gate].level;
    buckets[level].push_back(gate);
    low = std::min(low, level);
    high = std::max(high, level);
  };
  auto set = [&](int net, Word word) {
    faulty[net] = word;
    stamp[net] = current;
    touched.push_back(net);
    if (circuit.observed[net]) detected |= word_differs(word, good[net]) & lanes;
    for (auto [reader, position] : circuit.fanout[net]) schedule(reader);
  };
  if (site.stem >= 0) {
    if (!(word_differs(stuck, good[site.stem]) & lanes)) return 0;
    set(site.stem, stuck);
  }
  for (auto [gate, position] : site.pins) {
    int net = circuit.inputs[circuit.gates[gate].first + position];
    if (word_differs(stuck, good[net]) & lanes) schedule(gate);
  }
  Word local[24];
  for (int level = low; level <= high; level++) {
    std::vector<int> &bucket = buckets[level];
    for (size_t b = 0; b < bucket.size(); b++) {
      int g = bucket[b];
      const Gate &gate = circuit.gates[g];
      if (gate.kind != G_LOGIC || gate.out == site.stem) continue;
      const int *nets = &circuit.inputs[gate.first];
      for (int i = 0; i < gate.count; i++) local[i] = stamp[nets[i]] == current ? faulty[nets[i]] : good[nets[i]];
      for (auto [pin_gate, position] : site.pins)
        if (pin_gate == g) local[position] = stuck;
      Word out = run_program(circuit.programs[gate.program], local);
      if (out != good[gate.out]) set(gate.out, out);
    }
    bucket.clear();
    if (stop_early && detected) {
      for (int rest = level + 1; rest <= high; rest++) buckets[rest].clear();
      break;
    }
  }
  return detected;
}

uint64_t table_mask(int input_count, int input, int value, int word) {
  static const uint64_t patterns[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                       0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  uint64_t valid = input_count >= 6 ? ~0ull : ((1ull << (1 << input_count)) - 1);
  uint64_t mask;
  if (input < 6) mask = patterns[input];
  else mask = ((word >> (input - 6)) & 1) ? ~0ull : 0;
  return (value ? mask : ~mask) & valid;
}

bool Analysis::sensitive(const Circuit &circuit, int g, int position, int level) const {
  const std::vector<Word> &constants = level == 2 ? pure_tie_constants : level == 1 ? tie_constants : this->constants;
  const Gate &gate = circuit.gates[g];
  if (gate.kind != G_LOGIC) return false;
  const std::vector<uint64_t> &table = circuit.tables[gate.program];
  if (table.empty()) return true;
  int n = gate.count;
  int words = (int)table.size() / 2;
  for (int w = 0; w < words; w++) {
    uint64_t consistent = table_mask(n, 0, 0, w) | table_mask(n, 0, 1, w);
    for (int i = 0; i < n; i++) {
      if (i == position) continue;
      Word value = constants[circuit.inputs[gate.first + i]];
      if (value.one & 1) consistent &= table_mask(n, i, 1, w);
      else if (value.zero & 1) consistent &= table_mask(n, i, 0, w);
    }
    // Pair each minterm with position 0 with its partner at position 1.
    for (int lane = 0; lane < 64; lane++) {
      if (!((consistent >> lane) & 1)) continue;
      int minterm = w * 64 + lane;
      if ((minterm >> position) & 1) continue;
      int partner = minterm | (1 << position);
      int pw = partner / 64, pl = partner % 64;
      bool one_a = (table[w] >> lane) & 1, zero_a = (table[words + w] >> lane) & 1;
      bool one_b = (table[pw] >> pl) & 1, zero_b = (table[words + pw] >> pl) & 1;
      if ((one_a && zero_b) || (zero_a && one_b)) return true;
    }
  }
  return false;
}

void Analysis::run(const Circuit &circuit) {
  const int nets = circuit.net_count;
  constants.assign(nets, Word());
  simulate_good(circuit, constants);
  // Test-mode holds and clock levels as X: what stays constant is tied, by
  // tie cells alone or with the SRAM read outputs at 0.
  for (int level = 0; level < 2; level++) {
    std::vector<Word> &values = level ? pure_tie_constants : tie_constants;
    values.assign(nets, Word());
    for (int g : circuit.order) {
      const Gate &gate = circuit.gates[g];
      bool macro = (gate.kind == G_CONST0 || gate.kind == G_CONST1) && gate.instance >= 0 &&
                   circuit.model.types[circuit.model.instances[gate.instance].type].kind == "macro";
      if (gate.kind == G_LOGIC) values[gate.out] = evaluate(circuit, gate, values.data());
      else if (macro && level == 0) values[gate.out] = word_const(gate.kind == G_CONST1);
    }
  }

  // OBSERVABILITY PAST CONSTANTS
  // and past the ties alone, to tell a tie's blocking from the test mode's
  for (int pass = 0; pass < 3; pass++) {
    std::vector<char> &reach = pass == 2 ? observable_pure_ties : pass ? observable_ties : observable;
    reach.assign(nets, 0);
    for (int n : circuit.observed_nets) reach[n] = 1;
    for (int i = (int)circuit.order.size() - 1; i >= 0; i--) {
      const Gate &gate = circuit.gates[circuit.order[i]];
      if (gate.kind != G_LOGIC || !reach[gate.out]) continue;
      for (int p = 0; p < gate.count; p++) {
        int net = circuit.inputs[gate.first + p];
        if (!reach[net] && sensitive(circuit, circuit.order[i], p, pass)) reach[net] = 1;
      }
    }
  }

  // CONTROLLABILITY
  // Costs are summed over the literals of the function's prime implicants, so
  // an input that does not matter costs nothing. A net held constant costs
  // nothing for its value and cannot take the other.
  cc0.assign(nets, COST_LIMIT);
  cc1.assign(nets, COST_LIMIT);
  auto add = [](long cost, int part) { return part >= COST_LIMIT ? (long)COST_LIMIT : cost + part; };
  for (int g : circuit.order) {
    const Gate &gate = circuit.gates[g];
    int out = gate.out;
    Word constant = constants[out];
    switch (gate.kind) {
      case G_INPUT: cc0[out] = cc1[out] = 1; break;
      case G_STATE:
        if (circuit.structure.storage[gate.source].kind == STORAGE_SCAN) cc0[out] = cc1[out] = 1;
        break;
      case G_CONST0: cc0[out] = 0; break;
      case G_CONST1: cc1[out] = 0; break;
      case G_X: break;
      case G_LOGIC: {
        const Implicants &implicants = circuit.implicants(gate.program);
        if (!implicants.valid) break;
        for (int v = 0; v < 2; v++) {
          long best = COST_LIMIT;
          for (auto [free, value] : implicants.primes[v]) {
            long cost = 1;
            for (int i = 0; i < gate.count && cost < COST_LIMIT; i++) {
              if ((free >> i) & 1) continue;
              int net = circuit.inputs[gate.first + i];
              cost = add(cost, ((value >> i) & 1) ? cc1[net] : cc0[net]);
            }
            best = std::min(best, cost);
          }
          (v ? cc1 : cc0)[out] = (int)std::min(best, (long)COST_LIMIT);
        }
        break;
      }
    }
    if (constant.one & 1) cc1[out] = 0, cc0[out] = COST_LIMIT;
    if (constant.zero & 1) cc0[out] = 0, cc1[out] = COST_LIMIT;
    if (cc0[out] < COST_LIMIT) cc0[out] = std::min(cc0[out], COST_LIMIT - 1);
    if (cc1[out] < COST_LIMIT) cc1[out] = std::min(cc1[out], COST_LIMIT - 1);
  }

  // OBSERVABILITY COST
  // An input's cost is its output's plus the cheapest way to sensitize it: the
  // prime implicants of the function's difference in that input.
  co.assign(nets, COST_LIMIT);
  for (int n : circuit.observed_nets) co[n] = 0;
  for (int i = (int)circuit.order.size() - 1; i >= 0; i--) {
    const Gate &gate = circuit.gates[circuit.order[i]];
    if (gate.kind != G_LOGIC || co[gate.out] >= COST_LIMIT) continue;
    const Implicants &implicants = circuit.implicants(gate.program);
    for (int p = 0; p < gate.count; p++) {
      int net = circuit.inputs[gate.first + p];
      long best = COST_LIMIT;
      if (!implicants.valid) {
        best = co[gate.out] + 1L;
      } else {
        for (auto [free, value] : implicants.differences[p]) {
          long cost = co[gate.out] + 1L;
          for (int k = 0; k < gate.count && cost < COST_LIMIT; k++) {
            if (k == p || ((free >> k) & 1)) continue;
            int side = circuit.inputs[gate.first + k];
            cost = add(cost, ((value >> k) & 1) ? cc1[side] : cc0[side]);
          }
          best = std::min(best, cost);
        }
      }
      if (best < COST_LIMIT) best = std::min(best, (long)COST_LIMIT - 1);
      if (best < co[net]) co[net] = (int)best;
    }
  }
}

std::string Analysis::constant_reason(int net, int value) const {
  auto holds = [&](const std::vector<Word> &values) { return (value ? values[net].one : values[net].zero) & 1; };
  std::string level = std::to_string(value);
  if (holds(pure_tie_constants)) return "tied to " + level;
  if (holds(tie_constants)) return "held at " + level + " by the SRAM read outputs at 0";
  return "held at " + level + " by the test-mode constants";
}

std::string Analysis::blocked_reason(const Circuit &circuit, const Site &site) const {
  bool seen[3] = {false, false, false};
  for (int level = 0; level < 3; level++) {
    const std::vector<char> &reach = level == 2 ? observable_pure_ties : level ? observable_ties : observable;
    if (site.stem >= 0 && reach[site.stem]) seen[level] = true;
    for (auto [g, position] : site.pins)
      if (sensitive(circuit, g, position, level) && reach[circuit.gates[g].out]) seen[level] = true;
  }
  if (seen[0]) return "";
  if (seen[1]) return "blocked by the test-mode constants";
  if (seen[2]) return "blocked by the SRAM read outputs at 0";
  return "blocked by tied values";
}
