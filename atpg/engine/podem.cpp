#include <algorithm>

#include "engine.h"

// Lane 0 is the good machine and lane 1 the faulty one.
static inline int lane_value(Word word, int lane) {
  return ((word.one >> lane) & 1) ? 1 : ((word.zero >> lane) & 1) ? 0 : 2;
}
static inline bool carries(Word word) {
  int good = lane_value(word, 0), bad = lane_value(word, 1);
  return good != 2 && bad != 2 && good != bad;
}
static inline Word force_lane(Word word, int lane, int value) {
  uint64_t bit = 1ull << lane;
  if (value) word.one |= bit, word.zero &= ~bit;
  else word.zero |= bit, word.one &= ~bit;
  return word;
}

Podem::Podem(const Circuit &circuit, const Analysis &analysis) : circuit(circuit), analysis(analysis) {
  values = analysis.constants;
  queued.assign(circuit.gates.size(), 0);
  buckets.assign(circuit.max_level + 1, {});
}

void Podem::assign(int net, Word word) {
  if (values[net] == word) return;
  trail.push_back({net, values[net]});
  values[net] = word;
  if (carries(word)) carriers.push_back(net);
}

Word Podem::gate_value(int g) {
  const Gate &gate = circuit.gates[g];
  Word local[24];
  const int *nets = &circuit.inputs[gate.first];
  for (int i = 0; i < gate.count; i++) local[i] = values[nets[i]];
  for (auto [pin_gate, position] : site.pins)
    if (pin_gate == g) local[position] = force_lane(local[position], 1, value);
  Word out = run_program(circuit.programs[gate.program], local);
  if (gate.out == site.stem) out = force_lane(out, 1, value);
  return out;
}

void Podem::imply(std::vector<int> &start) {
  current++;
  int low = circuit.max_level + 1, high = -1;
  auto schedule = [&](int g) {
    if (queued[g] == current || circuit.gates[g].kind != G_LOGIC) return;
    queued[g] = current;
    int level = circuit.gates[g].level;
    buckets[level].push_back(g);
    low = std::min(low, level);
    high = std::max(high, level);
  };
  for (int g : start) schedule(g);
  for (int level = low; level <= high; level++) {
    std::vector<int> &bucket = buckets[level];
    for (size_t b = 0; b < bucket.size(); b++) {
      int g = bucket[b];
      Word out = gate_value(g);
      int net = circuit.gates[g].out;
      if (out != values[net]) {
        assign(net, out);
        for (auto [reader, position] : circuit.fanout[net]) schedule(reader);
      }
    }
    bucket.clear();
  }
}

void Podem::undo(size_t mark) {
  while (trail.size() > mark) {
    values[trail.back().first] = trail.back().second;
    trail.pop_back();
  }
}

bool Podem::detected() const {
  for (int net : carriers)
    if (circuit.observed[net] && carries(values[net])) return true;
  return false;
}

// Good-lane objective: activation first, then the launch condition, then the
// easiest gate of the difference frontier.
bool Podem::objective(int &net, int &wanted) {
  if (site.condition >= 0) {
    int condition = lane_value(values[site.condition], 0);
    if (condition == 2) {
      net = site.condition;
      wanted = value;
      return true;
    }
    if (condition != value) return false;
  }
  int site_net = site.stem >= 0 ? site.stem : circuit.inputs[circuit.gates[site.pins[0].first].first + site.pins[0].second];
  int good = lane_value(values[site_net], 0);
  if (good == 2) {
    net = site_net;
    wanted = !value;
    return true;
  }
  if (good == value) return false;

  // Difference frontier
  int best_gate = -1, best_cost = COST_LIMIT;
  std::vector<int> frontier;
  auto consider = [&](int g) {
    const Gate &gate = circuit.gates[g];
    if (gate.kind != G_LOGIC) return;
    Word out = values[gate.out];
    if (lane_value(out, 0) != 2 && lane_value(out, 1) != 2) return;
    if (!analysis.observable[gate.out]) return;
    if (analysis.co[gate.out] >= COST_LIMIT) {
      touched_x = true;
      return;
    }
    if (analysis.co[gate.out] < best_cost) {
      best_cost = analysis.co[gate.out];
      best_gate = g;
    }
  };
  for (int carrier : carriers) {
    if (!carries(values[carrier])) continue;
    for (auto [reader, position] : circuit.fanout[carrier]) consider(reader);
  }
  for (auto [g, position] : site.pins) consider(g);
  if (best_gate < 0) return false;

  // Choose values of the gate's unknown inputs that pass the difference.
  const Gate &gate = circuit.gates[best_gate];
  const std::vector<uint64_t> &table = circuit.tables[gate.program];
  int n = gate.count;
  int good_in[24], bad_in[24];
  std::vector<int> free;
  for (int i = 0; i < n; i++) {
    Word word = values[circuit.inputs[gate.first + i]];
    for (auto [pin_gate, position] : site.pins)
      if (pin_gate == best_gate && position == i) word = force_lane(word, 1, value);
    good_in[i] = lane_value(word, 0);
    bad_in[i] = lane_value(word, 1);
    if (good_in[i] == 2) free.push_back(i);
  }
  if (free.empty() || table.empty() || free.size() > 8) {
    if (free.empty()) return false;
    net = circuit.inputs[gate.first + free[0]];
    wanted = analysis.cc0[net] <= analysis.cc1[net] ? 0 : 1;
    return true;
  }
  int words = (int)table.size() / 2;
  auto lookup = [&](int minterm, int &result) {
    bool one = (table[minterm / 64] >> (minterm % 64)) & 1, zero = (table[words + minterm / 64] >> (minterm % 64)) & 1;
    result = one ? 1 : zero ? 0 : 2;
  };
  long best = COST_LIMIT;
  int best_assignment = -1;
  for (int a = 0; a < (1 << free.size()); a++) {
    int good_term = 0, bad_term = 0;
    long cost = 0;
    bool usable = true;
    for (int i = 0, f = 0; i < n; i++) {
      int g = good_in[i], b = bad_in[i];
      if (f < (int)free.size() && free[f] == i) {
        g = (a >> f) & 1;
        if (b == 2) b = g;
        int in_net = circuit.inputs[gate.first + i];
        cost += g ? analysis.cc1[in_net] : analysis.cc0[in_net];
        f++;
      }
      if (b == 2) usable = false;
      good_term |= g << i;
      bad_term |= b << i;
    }
    if (!usable || cost >= best) continue;
    int good_out, bad_out;
    lookup(good_term, good_out);
    lookup(bad_term, bad_out);
    if (good_out == 2 || bad_out == 2 || good_out == bad_out) continue;
    best = cost;
    best_assignment = a;
  }
  if (best_assignment < 0) {
    touched_x = true;
    return false;
  }
  // The hardest input of the chosen assignment first
  int pick = -1;
  long hardest = -1;
  for (size_t f = 0; f < free.size(); f++) {
    int in_net = circuit.inputs[gate.first + free[f]];
    int v = (best_assignment >> f) & 1;
    long cost = v ? analysis.cc1[in_net] : analysis.cc0[in_net];
    if (cost >= COST_LIMIT) touched_x = true;
    if (cost < COST_LIMIT && cost > hardest) {
      hardest = cost;
      pick = (int)f;
    }
  }
  if (pick < 0) return false;
  net = circuit.inputs[gate.first + free[pick]];
  wanted = (best_assignment >> pick) & 1;
  return true;
}

bool Podem::backtrace(int net, int wanted, int &source, int &source_value) {
  for (int depth = 0; depth < 100000; depth++) {
    const Gate &gate = circuit.gates[circuit.driver[net]];
    if (gate.kind == G_INPUT || (gate.kind == G_STATE && circuit.structure.storage[gate.source].kind == STORAGE_SCAN)) {
      source = circuit.driver[net];
      source_value = wanted;
      return true;
    }
    if (gate.kind != G_LOGIC) {
      if (gate.kind == G_X || gate.kind == G_STATE) touched_x = true;
      return false;
    }
    const std::vector<uint64_t> &table = circuit.tables[gate.program];
    int n = gate.count;
    if (table.empty()) return false;
    int words = (int)table.size() / 2;
    const uint64_t *target = &table[wanted ? 0 : words];
    // Minterms that agree with the known inputs
    std::vector<uint64_t> consistent(words);
    for (int w = 0; w < words; w++) {
      uint64_t mask = table_mask(n, 0, 0, w) | table_mask(n, 0, 1, w);
      for (int i = 0; i < n; i++) {
        int known = lane_value(values[circuit.inputs[gate.first + i]], 0);
        if (known != 2) mask &= table_mask(n, i, known, w);
      }
      consistent[w] = mask;
    }
    int best_force = -1, best_force_value = 0;
    long best_force_cost = COST_LIMIT;
    int best_open = -1, best_open_value = 0;
    long best_open_cost = -1;
    for (int i = 0; i < n; i++) {
      int in_net = circuit.inputs[gate.first + i];
      if (lane_value(values[in_net], 0) != 2) continue;
      for (int v = 0; v < 2; v++) {
        long cost = v ? analysis.cc1[in_net] : analysis.cc0[in_net];
        if (cost >= COST_LIMIT) {
          touched_x = true;
          continue;
        }
        bool any = false, all = true;
        for (int w = 0; w < words; w++) {
          uint64_t m = consistent[w] & table_mask(n, i, v, w);
          if (m & target[w]) any = true;
          if (m & ~target[w]) all = false;
        }
        if (!any) continue;
        if (all && cost < best_force_cost) {
          best_force_cost = cost;
          best_force = i;
          best_force_value = v;
        }
        if (cost > best_open_cost) {
          best_open_cost = cost;
          best_open = i;
          best_open_value = v;
        }
      }
    }
    if (best_force >= 0) {
      net = circuit.inputs[gate.first + best_force];
      wanted = best_force_value;
    } else if (best_open >= 0) {
      net = circuit.inputs[gate.first + best_open];
      wanted = best_open_value;
    } else {
      for (int i = 0; i < n; i++) {
        int in_net = circuit.inputs[gate.first + i];
        if (lane_value(values[in_net], 0) == 2 && analysis.cc0[in_net] >= COST_LIMIT &&
            analysis.cc1[in_net] >= COST_LIMIT)
          touched_x = true;
      }
      return false;
    }
  }
  return false;
}

PodemResult Podem::run(const Site &fault_site, int fault_value, int limit, std::vector<std::pair<int, int>> &cube,
                       const std::vector<std::pair<int, int>> &preset) {
  site = fault_site;
  value = fault_value;
  touched_x = false;
  carriers.clear();
  trail.clear();
  cube.clear();

  // Inject the fault on the constant values.
  std::vector<int> start;
  if (site.stem >= 0) {
    assign(site.stem, force_lane(values[site.stem], 1, value));
    for (auto [reader, position] : circuit.fanout[site.stem]) start.push_back(reader);
  }
  for (auto [g, position] : site.pins) start.push_back(g);
  imply(start);
  auto assign_source = [&](int g, int v) {
    const Gate &gate = circuit.gates[g];
    Word word = word_const(v);
    if (gate.out == site.stem) word = force_lane(word, 1, value);
    assign(gate.out, word);
    std::vector<int> readers;
    for (auto [reader, position] : circuit.fanout[gate.out]) readers.push_back(reader);
    imply(readers);
  };
  for (auto [g, v] : preset) assign_source(g, v);

  struct Decision {
    int gate, value;
    bool flipped;
    size_t mark, carriers;
  };
  std::vector<Decision> decisions;
  int backtracks = 0;
  PodemResult result = R_UNTESTABLE;
  while (true) {
    if (detected()) {
      result = R_DETECTED;
      for (const Decision &decision : decisions) cube.push_back({decision.gate, decision.value});
      break;
    }
    int net, wanted, source, source_value;
    bool progress = objective(net, wanted) && backtrace(net, wanted, source, source_value);
    if (progress) {
      decisions.push_back({source, source_value, false, trail.size(), carriers.size()});
      assign_source(source, source_value);
      continue;
    }
    // Backtrack
    bool resumed = false;
    while (!decisions.empty()) {
      Decision &last = decisions.back();
      undo(last.mark);
      carriers.resize(last.carriers);
      if (!last.flipped) {
        last.flipped = true;
        last.value = !last.value;
        backtracks++;
        assign_source(last.gate, last.value);
        resumed = true;
        break;
      }
      decisions.pop_back();
    }
    if (!resumed) {
      result = R_UNTESTABLE;
      break;
    }
    if (backtracks > limit) {
      result = R_ABORTED;
      break;
    }
  }
  undo(0);
  carriers.clear();
  return result;
}
