#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <atomic>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>

#include "engine.h"

namespace {

struct Options {
  std::string model, out;
  int threads = 4;
  int limit = 64;
  int random_words = 64;
  int transition_words = 64;
  bool transition = true;
  bool hclk = true;
  uint64_t seed = 1;
  double budget = 3000;  // seconds for stuck-at generation
  double transition_budget = 1500;
  int transition_limit = 16;
  int transition_retry = 0;
  std::vector<std::string> explain;
  std::vector<std::string> tap_programs;
  std::string grade_folder;
  double proof_budget = 600;
  double sat_budget = 600;
  int proof_timeout = 30;
  long sat_calls = 4000;        // z3 calls on aborted faults, per stuck-at procedure
  long transition_sat_calls = 12000;
  long proof_calls = 3000;      // z3 calls on faults blocked by X, per fault model
  long transition_proof_calls = 1000;
  long z3_limit = 3000000;      // z3's resource limit per call, which repeats where time does not
};

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed) {}
  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
};

struct Pattern {
  std::string name;
  std::vector<uint8_t> inputs;  // per model input
  std::vector<uint8_t> loads;   // per storage cell (scan stages only)
};

double now() {
  using namespace std::chrono;
  return duration<double>(steady_clock::now().time_since_epoch()).count();
}

double start_time = now();

void say(const std::string &text) {
  std::printf("[%7.1f s] %s\n", now() - start_time, text.c_str());
  std::fflush(stdout);
}

// Sets the sources of a circuit from up to 64 patterns, lane p for pattern p.
void load_sources(const Circuit &circuit, const std::vector<const Pattern *> &patterns, std::vector<Word> &values) {
  for (size_t g = 0; g < circuit.gates.size(); g++) {
    const Gate &gate = circuit.gates[g];
    if (gate.kind != G_INPUT && gate.kind != G_STATE) continue;
    Word word;
    for (size_t p = 0; p < patterns.size(); p++) {
      uint8_t bit = gate.kind == G_INPUT ? patterns[p]->inputs[gate.source] : patterns[p]->loads[gate.source];
      if (bit == 1) word.one |= 1ull << p;
      else if (bit == 0) word.zero |= 1ull << p;
    }
    values[gate.out] = word;
  }
}

struct Generator {
  const Model &model;
  const Structure &structure;
  const Options &options;
  Random random;
  Generator(const Model &model, const Structure &structure, const Options &options)
      : model(model), structure(structure), options(options), random(options.seed) {}

  Pattern random_pattern(const Circuit &circuit) {
    Pattern pattern;
    pattern.inputs.assign(model.inputs.size(), 2);
    pattern.loads.assign(structure.storage.size(), 2);
    for (int g : circuit.free_inputs) pattern.inputs[circuit.gates[g].source] = random.next() & 1;
    for (size_t s = 0; s < structure.storage.size(); s++)
      if (structure.storage[s].kind == STORAGE_SCAN) pattern.loads[s] = random.next() & 1;
    return pattern;
  }

  // Fault simulation of up to 64 patterns over the targets; returns the first
  // detecting lane per target, -1 if none.
  std::vector<int> simulate(const Circuit &circuit, const std::vector<const Pattern *> &patterns,
                            const std::vector<Site> &sites, const std::vector<int> &values_of, const std::vector<int> &targets,
                            std::vector<std::unique_ptr<Propagator>> &propagators) {
    std::vector<Word> good(circuit.net_count, Word());
    load_sources(circuit, patterns, good);
    simulate_good(circuit, good);
    uint64_t lanes = patterns.size() >= 64 ? ~0ull : ((1ull << patterns.size()) - 1);
    std::vector<int> first(targets.size(), -1);
    const int block = 256;
    int blocks = ((int)targets.size() + block - 1) / block;
    parallel_for(blocks, options.threads, [&](int item, int thread) {
      for (int i = item * block; i < std::min((int)targets.size(), (item + 1) * block); i++) {
        int f = targets[i];
        uint64_t detected = propagators[thread]->run(sites[f], values_of[f], good, true, lanes);
        if (detected) first[i] = __builtin_ctzll(detected);
      }
    });
    return first;
  }
};

std::string pattern_name(const std::string &prefix, size_t index) {
  char buffer[64];
  std::snprintf(buffer, sizeof buffer, "%s_%06zu", prefix.c_str(), index);
  return buffer;
}

const char *status_name(int status) {
  static const char *names[] = {"UD", "DT", "DS", "UT", "AU", "UX"};
  return names[status];
}

// Classes assigned before the untestable class: their faults stay in the
// count as undetected even where a constant blocks them.
bool ahead_of_untestable(int value) {
  return value == C_MACRO || value == C_BIST || value == C_SPARE || value == C_TCK || value == C_PORTS ||
         value == C_EXTEST;
}

const char *SPARE_REASON = "unused spare cell, no path from its output to an output or storage";

const char *class_name(int value) {
  static const char *names[] = {"logic", "scan", "clock", "macro", "tck", "nonscan", "spare", "hclk", "bist", "ports",
                                "extest"};
  return names[value];
}

// PATTERN GENERATION FOR ONE PROCEDURE
// Random patterns first, kept when they detect a fault first, then PODEM for
// what is left, with the cubes merged greedily into patterns.
struct ProcedureRun {
  std::vector<Pattern> patterns;
  std::vector<int> result;  // per fault: -1 not targeted, else PodemResult or 3 for detected
  std::vector<char> touched_x;
};

ProcedureRun generate(Generator &generator, const Circuit &circuit, const Analysis &analysis, std::vector<Fault> &faults,
                      const std::vector<int> &targets_in, const std::string &prefix, int set, int random_words,
                      double deadline, int limit, int retry_limit) {
  const Options &options = generator.options;
  ProcedureRun run;
  run.result.assign(faults.size(), -1);
  run.touched_x.assign(faults.size(), 0);
  std::vector<Site> sites(faults.size());
  std::vector<int> values_of(faults.size());
  std::vector<int> targets;
  for (int f : targets_in) {
    sites[f] = resolve_site(circuit, faults[f]);
    values_of[f] = faults[f].value;
    if (sites[f].valid()) targets.push_back(f);
  }
  std::vector<std::unique_ptr<Propagator>> propagators;
  for (int t = 0; t < options.threads; t++) propagators.emplace_back(new Propagator(circuit));
  say(prefix + ": " + std::to_string(targets.size()) + " faults to target");

  auto drop = [&](const std::vector<int> &first, std::vector<Pattern> &batch, std::vector<int> &remaining) {
    // Patterns that detect a fault first are kept, in order.
    std::vector<int> kept_index(batch.size(), -1);
    std::vector<int> still;
    for (size_t i = 0; i < remaining.size(); i++) {
      if (first[i] < 0) {
        still.push_back(remaining[i]);
        continue;
      }
      int lane = first[i];
      if (kept_index[lane] < 0) kept_index[lane] = 0;
    }
    for (size_t lane = 0; lane < batch.size(); lane++) {
      if (kept_index[lane] < 0) continue;
      kept_index[lane] = (int)run.patterns.size();
      batch[lane].name = pattern_name(prefix, run.patterns.size());
      run.patterns.push_back(batch[lane]);
    }
    for (size_t i = 0; i < remaining.size(); i++) {
      if (first[i] < 0) continue;
      Fault &fault = faults[remaining[i]];
      fault.status = S_DT;
      fault.pattern = kept_index[first[i]];
      fault.pattern_set = (uint8_t)set;
      run.result[remaining[i]] = 3;
    }
    remaining.swap(still);
  };

  // RANDOM PATTERNS
  std::vector<int> remaining = targets;
  int quiet = 0;
  for (int w = 0; w < random_words && !remaining.empty(); w++) {
    std::vector<Pattern> batch;
    for (int p = 0; p < 64; p++) batch.push_back(generator.random_pattern(circuit));
    std::vector<const Pattern *> pointers;
    for (auto &pattern : batch) pointers.push_back(&pattern);
    size_t before = remaining.size();
    std::vector<int> first = generator.simulate(circuit, pointers, sites, values_of, remaining, propagators);
    drop(first, batch, remaining);
    size_t found = before - remaining.size();
    // Random patterns stop once two words in a row find less than 0.1% of what is left.
    if (found * 1000 < before || found < 8) quiet++;
    else quiet = 0;
    if (quiet >= 2) break;
  }
  say(prefix + ": random patterns " + std::to_string(run.patterns.size()) + ", left " +
      std::to_string(remaining.size()));

  // DETERMINISTIC PATTERNS
  // Faults are taken in groups. Each group's first open fault is targeted,
  // and the group's other faults are then targeted under that cube with a small
  // limit, which fills the pattern (dynamic compaction). Groups run in
  // parallel and do not depend on the thread count.
  std::vector<std::unique_ptr<Podem>> engines;
  for (int t = 0; t < options.threads; t++) engines.emplace_back(new Podem(circuit, analysis));
  const int group_size = 96, groups_per_batch = 16, secondary_limit = 8, secondary_tries = 96;
  // Neighbouring faults tend to want opposite values, so the order is shuffled.
  for (size_t i = remaining.size(); i > 1; i--) std::swap(remaining[i - 1], remaining[generator.random.next() % i]);
  size_t cursor = 0;
  long podem_calls = 0;
  while (cursor < remaining.size()) {
    if (now() > deadline) {
      say(prefix + ": time budget reached with " + std::to_string(remaining.size() - cursor) +
          " faults untried, so this run does not repeat exactly");
      break;
    }
    std::vector<std::vector<int>> groups;
    while (cursor < remaining.size() && (int)groups.size() < groups_per_batch) {
      std::vector<int> group;
      while (cursor < remaining.size() && (int)group.size() < group_size) {
        int f = remaining[cursor++];
        if (faults[f].status != S_DT && run.result[f] == -1) group.push_back(f);
      }
      if (!group.empty()) groups.push_back(group);
    }
    if (groups.empty()) break;
    std::vector<std::vector<Pattern>> made(groups.size());
    std::vector<long> calls(groups.size(), 0);
    parallel_for((int)groups.size(), options.threads, [&](int item, int thread) {
      Podem &engine = *engines[thread];
      const std::vector<int> &group = groups[item];
      std::vector<char> handled(group.size(), 0);
      for (size_t i = 0; i < group.size(); i++) {
        if (handled[i]) continue;
        handled[i] = 1;
        int f = group[i];
        std::vector<std::pair<int, int>> cube, more;
        int result = engine.run(sites[f], values_of[f], limit, cube);
        calls[item]++;
        run.touched_x[f] = engine.touched_x;
        run.result[f] = result;
        if (result != R_DETECTED) continue;
        int tries = 0;
        for (size_t j = i + 1; j < group.size() && tries < secondary_tries; j++) {
          if (handled[j]) continue;
          tries++;
          calls[item]++;
          int secondary = engine.run(sites[group[j]], values_of[group[j]], secondary_limit, more, cube);
          if (secondary == R_DETECTED) {
            cube.insert(cube.end(), more.begin(), more.end());
            handled[j] = 1;
          }
        }
        Pattern pattern;
        pattern.inputs.assign(generator.model.inputs.size(), 2);
        pattern.loads.assign(generator.structure.storage.size(), 2);
        for (auto [g, v] : cube) {
          const Gate &gate = circuit.gates[g];
          (gate.kind == G_INPUT ? pattern.inputs[gate.source] : pattern.loads[gate.source]) = (uint8_t)v;
        }
        made[item].push_back(pattern);
      }
    });
    std::vector<Pattern> merged;
    for (size_t g = 0; g < groups.size(); g++) {
      podem_calls += calls[g];
      for (Pattern &pattern : made[g]) merged.push_back(pattern);
    }
    // Random fill, then fault simulation 64 at a time
    for (Pattern &pattern : merged) {
      Pattern filler = generator.random_pattern(circuit);
      for (size_t i = 0; i < pattern.inputs.size(); i++)
        if (pattern.inputs[i] == 2) pattern.inputs[i] = filler.inputs[i];
      for (size_t s = 0; s < pattern.loads.size(); s++)
        if (pattern.loads[s] == 2) pattern.loads[s] = filler.loads[s];
    }
    std::vector<int> live;
    for (int f : remaining)
      if (faults[f].status != S_DT) live.push_back(f);
    for (size_t start = 0; start < merged.size(); start += 64) {
      std::vector<Pattern> chunk(merged.begin() + start, merged.begin() + std::min(merged.size(), start + 64));
      std::vector<const Pattern *> pointers;
      for (auto &pattern : chunk) pointers.push_back(&pattern);
      std::vector<int> first = generator.simulate(circuit, pointers, sites, values_of, live, propagators);
      drop(first, chunk, live);
    }
    // Targets whose own cube failed in simulation are aborted.
    for (auto &group : groups)
      for (int f : group)
        if (faults[f].status != S_DT && run.result[f] == R_DETECTED) run.result[f] = R_ABORTED;
    std::vector<int> next_remaining(remaining.begin(), remaining.begin() + cursor);
    std::vector<int> rest;
    for (size_t i = cursor; i < remaining.size(); i++)
      if (faults[remaining[i]].status != S_DT) rest.push_back(remaining[i]);
    remaining.resize(cursor);
    remaining.insert(remaining.end(), rest.begin(), rest.end());
  }
  // Aborted faults once more with a larger limit
  {
    std::vector<int> aborted;
    for (int f : targets)
      if (faults[f].status != S_DT && run.result[f] == R_ABORTED) aborted.push_back(f);
    std::vector<std::vector<std::pair<int, int>>> cubes(aborted.size());
    std::vector<int> results(aborted.size(), R_ABORTED);
    if (now() < deadline && retry_limit > limit) {
      parallel_for((int)aborted.size(), options.threads, [&](int item, int thread) {
        if (now() > deadline) return;
        int f = aborted[item];
        results[item] = engines[thread]->run(sites[f], values_of[f], retry_limit, cubes[item]);
        run.touched_x[f] = engines[thread]->touched_x;
      });
    }
    std::vector<Pattern> extra;
    for (size_t i = 0; i < aborted.size(); i++) {
      run.result[aborted[i]] = results[i];
      if (results[i] != R_DETECTED) continue;
      Pattern pattern = generator.random_pattern(circuit);
      for (auto [g, v] : cubes[i]) {
        const Gate &gate = circuit.gates[g];
        (gate.kind == G_INPUT ? pattern.inputs[gate.source] : pattern.loads[gate.source]) = (uint8_t)v;
      }
      extra.push_back(pattern);
    }
    std::vector<int> live;
    for (int f : targets)
      if (faults[f].status != S_DT) live.push_back(f);
    for (size_t start = 0; start < extra.size(); start += 64) {
      std::vector<Pattern> chunk(extra.begin() + start, extra.begin() + std::min(extra.size(), start + 64));
      std::vector<const Pattern *> pointers;
      for (auto &pattern : chunk) pointers.push_back(&pattern);
      std::vector<int> first = generator.simulate(circuit, pointers, sites, values_of, live, propagators);
      drop(first, chunk, live);
    }
    for (size_t i = 0; i < aborted.size(); i++)
      if (results[i] == R_DETECTED && faults[aborted[i]].status != S_DT) run.result[aborted[i]] = R_ABORTED;
  }
  // What PODEM aborted goes to z3: a model is a test when it survives
  // simulation with the X sources at X, and unsat proves the fault untestable.
  if (options.sat_budget > 0) {
    std::vector<int> aborted;
    for (int f : targets)
      if (faults[f].status != S_DT && run.result[f] == R_ABORTED) aborted.push_back(f);
    double sat_deadline = std::min(deadline, now() + options.sat_budget);
    long sat_tests = 0, sat_proofs = 0, sat_calls = 0;
    size_t position = 0;
    const size_t batch = 64;
    long calls = set == 2 ? options.transition_sat_calls : options.sat_calls;
    size_t aborted_total = aborted.size();
    if (aborted.size() > (size_t)calls) aborted.resize(calls);
    while (position < aborted.size()) {
      if (now() > sat_deadline) {
        say(prefix + ": z3 cut by its time budget, so this run does not repeat exactly");
        break;
      }
      std::vector<int> chunk;
      while (position < aborted.size() && chunk.size() < batch) {
        int f = aborted[position++];
        if (faults[f].status != S_DT) chunk.push_back(f);
      }
      std::vector<std::vector<std::pair<int, int>>> models(chunk.size());
      std::vector<int> answers(chunk.size(), PROOF_UNKNOWN);
      parallel_for((int)chunk.size(), options.threads, [&](int item, int thread) {
        std::string scratch = options.out + "/sat_" + std::to_string(thread) + ".smt2";
        answers[item] = prove_untestable(circuit, sites[chunk[item]], values_of[chunk[item]], scratch,
                                         options.z3_limit, options.proof_timeout, 400000, &models[item]);
      });
      sat_calls += chunk.size();
      // Models that agree on their common sources share a pattern.
      std::vector<Pattern> made;
      for (size_t i = 0; i < chunk.size(); i++) {
        if (answers[i] == PROOF_UNTESTABLE) {
          run.result[chunk[i]] = R_UNTESTABLE;
          run.touched_x[chunk[i]] = 0;
          sat_proofs++;
          continue;
        }
        if (answers[i] != PROOF_TESTABLE || models[i].empty()) continue;
        auto slot = [&](Pattern &pattern, int g) -> uint8_t & {
          const Gate &gate = circuit.gates[g];
          return gate.kind == G_INPUT ? pattern.inputs[gate.source] : pattern.loads[gate.source];
        };
        Pattern *home = nullptr;
        for (Pattern &pattern : made) {
          bool fits = true;
          for (auto [g, v] : models[i]) {
            uint8_t have = slot(pattern, g);
            if (have != 2 && have != v) {
              fits = false;
              break;
            }
          }
          if (fits) {
            home = &pattern;
            break;
          }
        }
        if (!home) {
          made.emplace_back();
          made.back().inputs.assign(generator.model.inputs.size(), 2);
          made.back().loads.assign(generator.structure.storage.size(), 2);
          home = &made.back();
        }
        for (auto [g, v] : models[i]) slot(*home, g) = (uint8_t)v;
      }
      for (Pattern &pattern : made) {
        Pattern filler = generator.random_pattern(circuit);
        for (size_t k = 0; k < pattern.inputs.size(); k++)
          if (pattern.inputs[k] == 2) pattern.inputs[k] = filler.inputs[k];
        for (size_t k = 0; k < pattern.loads.size(); k++)
          if (pattern.loads[k] == 2) pattern.loads[k] = filler.loads[k];
      }
      std::vector<int> live;
      for (int f : targets)
        if (faults[f].status != S_DT) live.push_back(f);
      size_t before = live.size();
      for (size_t start = 0; start < made.size(); start += 64) {
        std::vector<Pattern> part(made.begin() + start, made.begin() + std::min(made.size(), start + 64));
        std::vector<const Pattern *> pointers;
        for (auto &pattern : part) pointers.push_back(&pattern);
        std::vector<int> first = generator.simulate(circuit, pointers, sites, values_of, live, propagators);
        drop(first, part, live);
      }
      sat_tests += before - live.size();
    }
    say(prefix + ": z3 on " + std::to_string(sat_calls) + " aborted faults (of " + std::to_string(aborted_total) +
        "): " + std::to_string(sat_tests) + " faults detected by its models, " + std::to_string(sat_proofs) +
        " proved untestable");
  }
  say(prefix + ": " + std::to_string(podem_calls) + " PODEM calls, " + std::to_string(run.patterns.size()) +
      " patterns");

  // REVERSE-ORDER COMPACTION
  // Patterns are simulated last to first over the faults this procedure
  // detected, and a pattern that detects none of them first is dropped. A
  // forward pass then names each fault's first detecting pattern.
  std::vector<int> detected;
  for (int f : targets)
    if (faults[f].status == S_DT && faults[f].pattern_set == set) detected.push_back(f);
  std::vector<char> keep(run.patterns.size(), 0);
  {
    std::vector<int> live = detected;
    for (long end = (long)run.patterns.size(); end > 0 && !live.empty(); end -= 64) {
      long begin = std::max(0L, end - 64);
      std::vector<const Pattern *> pointers;
      for (long p = end - 1; p >= begin; p--) pointers.push_back(&run.patterns[p]);
      std::vector<int> first = generator.simulate(circuit, pointers, sites, values_of, live, propagators);
      std::vector<int> still;
      for (size_t i = 0; i < live.size(); i++) {
        if (first[i] < 0) still.push_back(live[i]);
        else keep[end - 1 - first[i]] = 1;
      }
      live.swap(still);
    }
  }
  std::vector<Pattern> kept;
  for (size_t p = 0; p < run.patterns.size(); p++)
    if (keep[p]) kept.push_back(run.patterns[p]);
  for (size_t p = 0; p < kept.size(); p++) kept[p].name = pattern_name(prefix, p);
  size_t before = run.patterns.size();
  run.patterns.swap(kept);
  {
    std::vector<int> live = detected;
    for (size_t start = 0; start < run.patterns.size() && !live.empty(); start += 64) {
      std::vector<const Pattern *> pointers;
      for (size_t p = start; p < std::min(run.patterns.size(), start + 64); p++) pointers.push_back(&run.patterns[p]);
      std::vector<int> first = generator.simulate(circuit, pointers, sites, values_of, live, propagators);
      std::vector<int> still;
      for (size_t i = 0; i < live.size(); i++) {
        if (first[i] < 0) still.push_back(live[i]);
        else faults[live[i]].pattern = (int)(start + first[i]);
      }
      live.swap(still);
    }
    for (int f : live) {
      // Not seen again: should not happen, since the kept patterns cover every detection.
      faults[f].status = S_UD;
      faults[f].pattern = -1;
    }
  }
  say(prefix + ": compaction " + std::to_string(before) + " -> " + std::to_string(run.patterns.size()) + " patterns");
  return run;
}

// Expected responses of a pattern set: the next state of every scan cell and the outputs.
void expected(const Circuit &circuit, const std::vector<Pattern> &patterns, std::vector<std::vector<uint8_t>> &unload,
              std::vector<std::vector<uint8_t>> &outputs) {
  const Model &model = circuit.model;
  const Structure &structure = circuit.structure;
  unload.assign(patterns.size(), std::vector<uint8_t>(structure.storage.size(), 2));
  outputs.assign(patterns.size(), std::vector<uint8_t>(model.outputs.size(), 2));
  std::vector<Word> values(circuit.net_count);
  for (size_t start = 0; start < patterns.size(); start += 64) {
    std::vector<const Pattern *> pointers;
    for (size_t p = start; p < std::min(patterns.size(), start + 64); p++) pointers.push_back(&patterns[p]);
    load_sources(circuit, pointers, values);
    simulate_good(circuit, values);
    auto code = [](Word word, int lane) -> uint8_t {
      return ((word.one >> lane) & 1) ? 1 : ((word.zero >> lane) & 1) ? 0 : 2;
    };
    for (size_t p = 0; p < pointers.size(); p++) {
      for (size_t s = 0; s < structure.storage.size(); s++)
        if (structure.storage[s].kind == STORAGE_SCAN)
          unload[start + p][s] = code(values[circuit.next_net[circuit.frames - 1][s]], (int)p);
      // Only the outputs that the procedure observes are strobed.
      if (circuit.procedure == P_CAPTURE_CLK || circuit.procedure == P_CAPTURE_HCLK)
        for (size_t o = 0; o < model.outputs.size(); o++) {
          int net = circuit.net_map[0][model.outputs[o].second];
          if (circuit.observed[net]) outputs[start + p][o] = code(values[net], (int)p);
        }
    }
  }
}

// PROOFS
// Faults that PODEM left aborted or blocked by X are handed to z3 in every
// capture circuit in which they have a site; unsat in all of them proves them
// untestable.
void prove(const Options &options, std::vector<Fault> &faults, const std::vector<int> &targets,
           const std::vector<const Circuit *> &circuits, const std::string &model_name, long calls) {
  std::vector<int> open;
  for (int f : targets)
    if ((faults[f].status == S_UX || faults[f].status == S_AU) && faults[f].fault_class == C_LOGIC) open.push_back(f);
  if (open.empty() || options.proof_budget <= 0) return;
  if (std::system("z3 -version > /dev/null 2>&1") != 0)
    throw std::runtime_error("z3 is not on PATH, and the proofs of untestability need it");
  double deadline = now() + options.proof_budget;
  if (open.size() > (size_t)calls) open.resize(calls);
  std::vector<int> results(open.size(), PROOF_UNKNOWN);
  std::atomic<bool> cut(false);
  parallel_for((int)open.size(), options.threads, [&](int item, int thread) {
    if (now() > deadline) {
      cut = true;
      return;
    }
    const Fault &fault = faults[open[item]];
    std::string scratch = options.out + "/proof_" + std::to_string(thread) + ".smt2";
    int result = PROOF_UNTESTABLE;
    bool any = false;
    for (const Circuit *circuit : circuits) {
      Site site = resolve_site(*circuit, fault);
      if (!site.valid()) continue;
      any = true;
      int answer = prove_untestable(*circuit, site, fault.value, scratch, options.z3_limit, options.proof_timeout,
                                    400000);
      if (answer != PROOF_UNTESTABLE) {
        result = answer;
        break;
      }
    }
    results[item] = any ? result : PROOF_UNKNOWN;
  });
  if (cut) say(model_name + " proofs cut by their time budget, so this run does not repeat exactly");
  long proved = 0, testable = 0, unknown = 0;
  for (size_t i = 0; i < open.size(); i++) {
    Fault &fault = faults[open[i]];
    if (results[i] == PROOF_UNTESTABLE) {
      fault.status = S_UT;
      fault.reason = "redundant, proved by z3";
      proved++;
    } else if (results[i] == PROOF_TESTABLE) {
      testable++;
    } else {
      unknown++;
    }
  }
  say(model_name + " proofs: " + std::to_string(open.size()) + " faults, " + std::to_string(proved) +
      " proved untestable, " + std::to_string(testable) + " with a difference z3 finds, " + std::to_string(unknown) +
      " undecided or not tried");
}

// FAULTS WITHOUT A TEST WHILE THE PORTS ARE X
// Each is targeted once more on the same procedures with the functional
// inputs driven and the functional outputs observed. A test there puts its
// equivalence class in the functional ports' class, as undetected. No test
// there and no X on the way makes a logic fault redundant. Anything else
// stays blocked by X.
void rejudge(const Options &options, FaultSet &set, const std::vector<int> &open,
             const std::vector<std::pair<const Circuit *, const Analysis *>> &driven, int limit,
             const std::string &model_name) {
  std::vector<Fault> &faults = set.faults;
  enum { J_PORTS, J_REDUNDANT, J_OPEN };
  std::vector<int> verdict(open.size(), J_OPEN);
  std::vector<std::vector<std::unique_ptr<Podem>>> engines(driven.size());
  for (size_t c = 0; c < driven.size(); c++)
    for (int t = 0; t < options.threads; t++) engines[c].emplace_back(new Podem(*driven[c].first, *driven[c].second));
  parallel_for((int)open.size(), options.threads, [&](int item, int thread) {
    const Fault &fault = faults[open[item]];
    bool any = false, clean = true;
    for (size_t c = 0; c < driven.size(); c++) {
      Site site = resolve_site(*driven[c].first, fault);
      if (!site.valid()) continue;
      any = true;
      std::vector<std::pair<int, int>> cube;
      Podem &engine = *engines[c][thread];
      int result = engine.run(site, fault.value, limit, cube);
      if (result == R_DETECTED) {
        verdict[item] = J_PORTS;
        return;
      }
      if (result != R_UNTESTABLE || engine.touched_x) clean = false;
    }
    verdict[item] = any && clean ? J_REDUNDANT : J_OPEN;
  });
  std::vector<char> to_ports(faults.size(), 0);
  long ports = 0, redundant = 0, blocked = 0;
  for (size_t i = 0; i < open.size(); i++) {
    Fault &fault = faults[open[i]];
    if (verdict[i] == J_PORTS) {
      fault.status = S_UD;
      to_ports[open[i]] = 1;
      ports++;
    } else if (verdict[i] == J_REDUNDANT && fault.fault_class == C_LOGIC) {
      fault.status = S_UT;
      fault.reason = "redundant, no test in an exhaustive search with the ports driven";
      redundant++;
    } else {
      fault.status = S_UX;
      blocked++;
    }
  }
  for (Fault &fault : faults)
    if (to_ports[fault.representative]) fault.fault_class = C_PORTS;
  say(model_name + " faults without a test at X ports, judged with the ports driven: " + std::to_string(ports) +
      " testable only through them, " + std::to_string(redundant) + " redundant, " + std::to_string(blocked) +
      " blocked by X");
}

// OUTPUT FILES
struct Output {
  const Options &options;
  const Model &model;
  const Structure &structure;
  const Settings &settings;
  const ChainTest &chain_test;

  std::string level_of(int instance) const {
    if (model.top != "eca" && settings.partition_prefix.empty()) return model.top;
    const std::string &name = model.instances[instance].name;
    if (!settings.partition_prefix.empty() && name.compare(0, settings.partition_prefix.size(), settings.partition_prefix) == 0 &&
        name.find('/') != std::string::npos)
      return "eca_port";
    return model.top;
  }

  // Inversions from the scan input to each cell and from each cell to the scan output
  void parities(const Chain &chain, int c, std::vector<int> &in, std::vector<int> &out) const {
    int length = (int)chain.stages.size();
    in.assign(length, 0);
    out.assign(length, 0);
    for (int k = 0; k < length; k++) {
      int held = chain_test.state_trace[chain.stages[k]][chain_test.length];
      in[k] = held ^ (chain_test.flush[c][length - 1 - k] - '0');
      out[k] = chain_test.out_trace[c][chain_test.length + (length - 1 - k)] ^ held;
    }
  }

  void write_header(std::ofstream &file, const std::string &procedure) const {
    file << "procedure " << procedure << "\n";
    // Input levels through shift: the fixed ones as set, the functional inputs
    // unknown (N) when they are X, every other input at 0
    std::string levels;
    for (auto &input : model.inputs)
      levels += settings.shift_inputs.count(input.first)           ? (char)('0' + settings.shift_inputs.at(input.first))
                : settings.ports_x && settings.functional(input.first) ? 'N'
                                                                       : '0';
    file << "shift_inputs " << levels << "\n";
    for (size_t c = 0; c < structure.chains.size(); c++) {
      const Chain &chain = structure.chains[c];
      file << "chain " << chain.index << " " << chain.scan_in << " " << chain.scan_out << " " << chain.stages.size();
      for (int s : chain.stages) file << " " << model.instances[structure.storage[s].instance].name;
      file << "\n";
    }
  }

  void write_chain_patterns() const {
    std::ofstream file(options.out + "/patterns_chain.txt");
    write_header(file, "chain_test");
    file << "pattern chain_000\n";
    for (size_t c = 0; c < structure.chains.size(); c++)
      file << "load " << structure.chains[c].index << " " << chain_test.flush[c] << "\n";
    for (size_t c = 0; c < structure.chains.size(); c++)
      file << "unload " << structure.chains[c].index << " " << chain_test.unload[c] << "\n";
  }

  void write_patterns(const Circuit &circuit, const std::vector<Pattern> &patterns, const std::string &prefix,
                      const std::string &procedure) const {
    std::vector<std::vector<uint8_t>> unload, outputs;
    expected(circuit, patterns, unload, outputs);
    std::ofstream file(options.out + "/patterns_" + prefix + ".txt");
    write_header(file, procedure);
    const std::map<std::string, int> &fixed = settings.capture_inputs;
    std::vector<std::vector<int>> parity_in(structure.chains.size()), parity_out(structure.chains.size());
    for (size_t c = 0; c < structure.chains.size(); c++) parities(structure.chains[c], (int)c, parity_in[c], parity_out[c]);
    for (size_t p = 0; p < patterns.size(); p++) {
      const Pattern &pattern = patterns[p];
      file << "pattern " << pattern.name << "\n";
      for (size_t c = 0; c < structure.chains.size(); c++) {
        const Chain &chain = structure.chains[c];
        int length = (int)chain.stages.size();
        std::string load(length, '0'), seen(length, 'X');
        for (int i = 0; i < length; i++) {
          int k = length - 1 - i;
          int s = chain.stages[k];
          load[i] = (char)('0' + ((pattern.loads[s] & 1) ^ parity_in[c][k]));
          uint8_t value = unload[p][s];
          seen[i] = value == 2 ? 'X' : ((value ^ parity_out[c][k]) ? 'H' : 'L');
        }
        file << "load " << chain.index << " " << load << "\n";
        file << "unload " << chain.index << " " << seen << "\n";
      }
      std::string inputs;
      for (size_t i = 0; i < model.inputs.size(); i++) {
        const std::string &name = model.inputs[i].first;
        bool clock = std::find(settings.clocks.begin(), settings.clocks.end(), name) != settings.clocks.end();
        if (pattern.inputs[i] != 2) inputs += (char)('0' + pattern.inputs[i]);
        else if (fixed.count(name)) inputs += (char)('0' + fixed.at(name));
        else if (clock) inputs += '0';
        else if (circuit.ports_x && settings.functional(name)) inputs += 'N';
        else inputs += '0';
      }
      std::string seen_outputs;
      for (size_t o = 0; o < model.outputs.size(); o++)
        seen_outputs += outputs[p][o] == 2 ? 'X' : outputs[p][o] ? 'H' : 'L';
      file << "inputs " << inputs << "\n";
      file << "outputs " << seen_outputs << "\n";
    }
  }

  void write_faults(const FaultSet &set, std::vector<const std::vector<Pattern> *> pattern_sets,
                    const std::string &fault_model) const {
    bool transition = fault_model == "transition";
    std::ofstream list(options.out + "/faults_" + fault_model + ".txt");
    std::ofstream untestable(options.out + "/faults_" + fault_model + "_untestable.txt");
    std::ofstream chains(options.out + "/faults_" + fault_model + "_chains.txt");
    std::ofstream collapsed(options.out + "/faults_" + fault_model + "_collapsed.txt");
    collapsed << "# the collapsed faults, one per equivalence class, as in faults_" << fault_model << ".txt\n";
    list << "# status class level pin fault first_pattern (status of the collapsed class; "
            "DT capture, DS chain test, UT untestable, AU aborted, UD undetected, UX X-masked)\n";
    untestable << "# pin fault reason\n";
    chains << "# pin fault chain: the chain whose flush unload shows the fault\n";
    std::unique_ptr<std::ofstream> extest;
    if (settings.wrapper && !transition) {
      extest.reset(new std::ofstream(options.out + "/faults_extest.txt"));
      *extest << "# pin fault port status: faults between a functional pin and its wrapper cell, for the chip's "
                 "interconnect test in EXTEST\n";
    }
    std::string buffer;
    for (size_t f = 0; f < set.faults.size(); f++) {
      const Fault &fault = set.faults[f];
      const Fault &head = set.faults[fault.representative];
      std::string pin = model.pin_name(fault.instance, fault.pin);
      const char *kind = transition ? (fault.value ? "stf" : "str") : (fault.value ? "sa1" : "sa0");
      int status = head.status;
      std::string pattern = "-";
      if (status == S_DT && head.pattern >= 0 && pattern_sets[head.pattern_set])
        pattern = (*pattern_sets[head.pattern_set])[head.pattern].name;
      if (status == S_DS) pattern = "chain_000";
      list << status_name(status) << " " << class_name(fault.fault_class) << " " << level_of(fault.instance) << " "
           << pin << " " << kind << " " << pattern << "\n";
      if (fault.representative == (int)f)
        collapsed << status_name(status) << " " << class_name(fault.fault_class) << " " << level_of(fault.instance)
                  << " " << pin << " " << kind << " " << pattern << "\n";
      if (status == S_UT) untestable << pin << " " << kind << " " << head.reason << "\n";
      if (status == S_DS) chains << pin << " " << kind << " chain " << head.chain << "\n";
      if (extest && fault.fault_class == C_EXTEST)
        *extest << pin << " " << kind << " " << set.port[f] << " " << status_name(status) << "\n";
    }
  }
};

}  // namespace

int main(int argc, char **argv) {
  Options options;
  Settings settings;
  std::string what = "all";
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto next = [&]() -> std::string {
      if (i + 1 >= argc) throw std::runtime_error("option " + arg + " needs a value");
      return argv[++i];
    };
    auto pair_of = [&](const std::string &text, std::string &name) {
      size_t eq = text.find('=');
      if (eq == std::string::npos) throw std::runtime_error("expected name=value, got " + text);
      name = text.substr(0, eq);
      return text.substr(eq + 1);
    };
    if (arg == "--model") options.model = next();
    else if (arg == "--out") options.out = next();
    else if (arg == "--threads") options.threads = std::stoi(next());
    else if (arg == "--limit") options.limit = std::stoi(next());
    else if (arg == "--transition-limit") options.transition_limit = std::stoi(next());
    else if (arg == "--transition-retry") options.transition_retry = std::stoi(next());
    else if (arg == "--proof-budget") options.proof_budget = std::stod(next());
    else if (arg == "--sat-budget") options.sat_budget = std::stod(next());
    else if (arg == "--proof-timeout") options.proof_timeout = std::stoi(next());
    else if (arg == "--sat-calls") options.sat_calls = std::stol(next());
    else if (arg == "--proof-calls") options.proof_calls = std::stol(next());
    else if (arg == "--transition-sat-calls") options.transition_sat_calls = std::stol(next());
    else if (arg == "--transition-proof-calls") options.transition_proof_calls = std::stol(next());
    else if (arg == "--z3-limit") options.z3_limit = std::stol(next());
    else if (arg == "--random-words") options.random_words = std::stoi(next());
    else if (arg == "--transition-words") options.transition_words = std::stoi(next());
    else if (arg == "--seed") options.seed = std::stoull(next());
    else if (arg == "--budget") options.budget = std::stod(next());
    else if (arg == "--transition-budget") options.transition_budget = std::stod(next());
    else if (arg == "--no-transition") options.transition = false;
    else if (arg == "--clock") settings.clocks.push_back(next());
    else if (arg == "--tck-output") settings.tck_outputs.push_back(next());
    else if (arg == "--partition") settings.partition_prefix = next();
    else if (arg == "--macro-read-x") settings.macro_read_x = true;
    else if (arg == "--wrapper") settings.wrapper = true;
    else if (arg == "--tester-pin") settings.tester_pins.push_back(next());
    else if (arg == "--ports") {
      std::string mode = next();
      if (mode != "x" && mode != "driven") throw std::runtime_error("--ports takes x or driven, not " + mode);
      settings.ports_x = mode == "x";
    }
    else if (arg == "--stop-after") what = next();
    else if (arg == "--explain-x") options.explain.push_back(next());
    else if (arg == "--grade-tap") options.grade_folder = next();
    else if (arg == "--tap-program") options.tap_programs.push_back(next());
    else if (arg == "--capture" || arg == "--shift" || arg == "--hold-capture" || arg == "--hold-shift") {
      std::string name;
      std::string value = pair_of(next(), name);
      auto &map = arg == "--capture" ? settings.capture_inputs
                  : arg == "--shift" ? settings.shift_inputs
                  : arg == "--hold-capture" ? settings.capture_forced : settings.shift_forced;
      map[name] = std::stoi(value);
    } else {
      std::cerr << "atpg: unknown option " << arg << "\n";
      return 2;
    }
  }
  try {
    Model model;
    model.load(options.model);
    say("model " + model.top + ": " + std::to_string(model.instances.size()) + " cells with logic, " +
        std::to_string(model.net_names.size()) + " nets, " + std::to_string(model.chains.size()) + " chains");
    Structure structure(model, settings);
    std::vector<std::string> errors;
    structure.trace_chains(errors);
    for (const std::string &error : errors) std::cout << "ERROR " << error << "\n";
    if (!errors.empty()) return 1;
    long scan = 0, plain = 0, lockups = 0;
    for (auto &storage : structure.storage) {
      if (storage.kind == STORAGE_SCAN) scan++;
      else if (storage.kind == STORAGE_LOCKUP) lockups++;
      else plain++;
      if (storage.kind == STORAGE_SCAN && storage.domain < 0)
        std::cout << "ERROR scan cell " << model.instances[storage.instance].name << " has no clock from a port\n";
    }
    say("storage: " + std::to_string(scan) + " scan flops, " + std::to_string(lockups) + " lockup latches, " +
        std::to_string(plain) + " others");
    if (!options.grade_folder.empty())
      return grade_tap(model, structure, settings, options.tap_programs, options.grade_folder, options.threads);

    // CHAIN TEST
    Circuit shift(model, structure, settings, P_SHIFT);
    if (shift.levelize_loops) say("shift circuit: " + std::to_string(shift.levelize_loops) + " loops cut");
    ChainTest chain_test(model, structure, shift);
    chain_test.simulate_good();
    chain_test.check(errors);
    for (const std::string &error : errors) std::cout << "ERROR " << error << "\n";
    if (!errors.empty()) return 1;
    say("chain test: flush unloads as loaded on " + std::to_string(structure.chains.size()) + " chains");
    if (what == "chains") return 0;

    FaultSet stuck = build_faults(model, structure, settings, false);
    std::vector<Fault> &faults = stuck.faults;
    say("stuck-at faults: " + std::to_string(faults.size()) + " uncollapsed, " +
        std::to_string(stuck.representatives.size()) + " collapsed");
    // Unconnected pins and spare cells
    std::vector<int> live;
    for (int f : stuck.representatives) {
      Fault &fault = faults[f];
      int net = model.instances[fault.instance].pins[fault.pin];
      bool output = fault.pin >= model.input_count(fault.instance);
      bool dangling = net < 0 || (output && model.readers[net].empty() && !model.output_port_of[net]);
      // A cell whose outputs drive nothing, such as a clock tree's dummy load
      const Instance &cell = model.instances[fault.instance];
      bool drives = false;
      for (size_t p = model.input_count(fault.instance); p < cell.pins.size(); p++) {
        int out = cell.pins[p];
        if (out >= 0 && (!model.readers[out].empty() || model.output_port_of[out])) drives = true;
      }
      if (!drives && model.types[cell.type].kind == "comb") dangling = true;
      if (fault.fault_class == C_SPARE) {
        fault.status = S_UT;
        fault.reason = SPARE_REASON;
      } else if (dangling && !ahead_of_untestable(fault.fault_class)) {
        fault.status = S_UT;
        fault.reason = "unconnected pin";
      } else {
        live.push_back(f);
      }
    }
    long detected_chain = chain_test.simulate_faults(faults, live, options.threads);
    say("chain test detects " + std::to_string(detected_chain) + " collapsed faults");

    // CAPTURE CIRCUITS AND STATIC ANALYSIS
    bool has_hclk = false;
    for (auto &storage : structure.storage)
      if (storage.kind == STORAGE_SCAN && storage.domain == 1) has_hclk = true;
    Circuit capture_clk(model, structure, settings, P_CAPTURE_CLK);
    Analysis analysis_clk;
    analysis_clk.run(capture_clk);
    std::unique_ptr<Circuit> capture_hclk;
    Analysis analysis_hclk;
    if (has_hclk && options.hclk) {
      capture_hclk.reset(new Circuit(model, structure, settings, P_CAPTURE_HCLK));
      analysis_hclk.run(*capture_hclk);
    }
    // With the functional ports at X, untestability is judged on the same
    // procedures with the ports driven and observed, so that a fault that
    // only a functional port could test is never called untestable.
    std::unique_ptr<Circuit> driven_clk, driven_hclk;
    Analysis analysis_driven_clk, analysis_driven_hclk;
    if (settings.ports_x) {
      driven_clk.reset(new Circuit(model, structure, settings, P_CAPTURE_CLK, true));
      analysis_driven_clk.run(*driven_clk);
      if (capture_hclk) {
        driven_hclk.reset(new Circuit(model, structure, settings, P_CAPTURE_HCLK, true));
        analysis_driven_hclk.run(*driven_hclk);
      }
    }
    const Circuit &judge_clk = driven_clk ? *driven_clk : capture_clk;
    const Analysis &judge_analysis_clk = driven_clk ? analysis_driven_clk : analysis_clk;
    const Circuit *judge_hclk = driven_hclk ? driven_hclk.get() : capture_hclk.get();
    const Analysis &judge_analysis_hclk = driven_hclk ? analysis_driven_hclk : analysis_hclk;
    // Where an X on a net comes from: the path back through X inputs to its source
    for (const std::string &name : options.explain) {
      auto found = model.net_index.find(name);
      if (found == model.net_index.end()) throw std::runtime_error("no net " + name);
      int net = capture_clk.net_map[0][found->second];
      for (int depth = 0; depth < 40; depth++) {
        Word value = analysis_clk.constants[net];
        const Gate &gate = capture_clk.gates[capture_clk.driver[net]];
        std::string what = gate.instance >= 0 ? model.instances[gate.instance].name + " (" +
                                                    model.types[model.instances[gate.instance].type].name + ")"
                                              : "virtual";
        const char *kinds[] = {"input", "state", "0", "1", "X source", "logic"};
        std::cout << "explain " << name << " step " << depth << ": " << "01X"[(value.one & 1) ? 1 : (value.zero & 1) ? 0 : 2]
                  << " from " << kinds[gate.kind] << " " << what << "\n";
        int next = -1;
        for (int i = 0; i < gate.count; i++) {
          Word in = analysis_clk.constants[capture_clk.inputs[gate.first + i]];
          if (!((in.one | in.zero) & 1)) next = capture_clk.inputs[gate.first + i];
        }
        if (next < 0 || ((value.one | value.zero) & 1)) break;
        net = next;
      }
    }
    say("capture circuits: " + std::to_string(capture_clk.gates.size()) + " gates, " +
        std::to_string(capture_clk.max_level) + " levels" +
        (capture_clk.levelize_loops ? ", " + std::to_string(capture_clk.levelize_loops) + " loops cut" : ""));
    // Tied, held and blocked faults, judged in every capture procedure
    auto static_reason = [&](const Circuit &circuit, const Analysis &analysis, const Fault &fault) -> std::string {
      Site site = resolve_site(circuit, fault);
      if (!site.valid()) return "no site";
      int net = site.stem >= 0 ? site.stem : circuit.inputs[circuit.gates[site.pins[0].first].first + site.pins[0].second];
      Word constant = analysis.constants[net];
      int known = (constant.one & 1) ? 1 : (constant.zero & 1) ? 0 : 2;
      if (known == fault.value) return analysis.constant_reason(net, known);
      return analysis.blocked_reason(circuit, site);
    };
    std::vector<int> capture_targets;
    for (int f : live) {
      Fault &fault = faults[f];
      if (fault.status != S_UD) continue;
      if (fault.fault_class == C_CLOCK || fault.fault_class == C_TCK || fault.fault_class == C_MACRO ||
          fault.fault_class == C_BIST)
        continue;
      // The functional ports' faults have no test with the ports at X.
      if ((fault.fault_class == C_PORTS || fault.fault_class == C_EXTEST) && settings.ports_x) continue;
      std::string reason = static_reason(judge_clk, judge_analysis_clk, fault);
      if (!reason.empty() && judge_hclk) {
        std::string other = static_reason(*judge_hclk, judge_analysis_hclk, fault);
        if (other.empty()) reason = "";
        else if (other != "no site" && reason == "no site") reason = other;
      }
      if (reason == "no site") continue;
      // Only logic faults are judged untestable here, except ties: a scan path
      // fault may still show in shift, and a non-scanned cell's fault is
      // unobserved, not untestable. The classes ahead of the untestable class
      // stay undetected.
      bool tied = reason.compare(0, 4, "tied") == 0;
      if (!reason.empty() && ahead_of_untestable(fault.fault_class)) continue;
      if (!reason.empty() && fault.fault_class != C_LOGIC && !(tied && fault.fault_class != C_CLOCK)) continue;
      if (!reason.empty()) {
        fault.status = S_UT;
        fault.reason = reason;
        continue;
      }
      capture_targets.push_back(f);
    }
    say("capture targets: " + std::to_string(capture_targets.size()));

    Generator generator(model, structure, options);
    double budget_end = start_time + options.budget;
    ProcedureRun clk_run = generate(generator, capture_clk, analysis_clk, faults, capture_targets, "sa_clk", 0,
                                    options.random_words, budget_end, options.limit, options.limit * 4);
    ProcedureRun hclk_run;
    if (capture_hclk) {
      std::vector<int> rest;
      for (int f : capture_targets)
        if (faults[f].status == S_UD) rest.push_back(f);
      hclk_run = generate(generator, *capture_hclk, analysis_hclk, faults, rest, "sa_hclk", 1, options.random_words,
                          budget_end, options.limit, options.limit * 4);
    }
    // Final status of the capture targets. With the ports at X, what PODEM
    // leaves without a test is judged again with the ports driven.
    std::vector<int> rejudged;
    for (int f : capture_targets) {
      Fault &fault = faults[f];
      if (fault.status == S_DT) continue;
      std::vector<int> results{clk_run.result[f]};
      bool x_seen = clk_run.touched_x[f];
      if (capture_hclk) {
        results.push_back(hclk_run.result[f]);
        x_seen = x_seen || hclk_run.touched_x[f];
      }
      bool aborted = false, untestable = true, tried = false;
      for (int result : results) {
        if (result == R_ABORTED) aborted = true;
        if (result != R_UNTESTABLE && result != -1) untestable = false;
        if (result != -1) tried = true;
      }
      if (aborted) fault.status = S_AU;
      else if (tried && untestable && settings.ports_x) rejudged.push_back(f);
      else if (tried && untestable && !x_seen && fault.fault_class == C_LOGIC) {
        fault.status = S_UT;
        fault.reason = "redundant, no test in an exhaustive search";
      } else if (tried && untestable) fault.status = S_UX;
    }
    if (settings.ports_x) {
      std::vector<std::pair<const Circuit *, const Analysis *>> driven{{driven_clk.get(), &analysis_driven_clk}};
      if (driven_hclk) driven.push_back({driven_hclk.get(), &analysis_driven_hclk});
      rejudge(options, stuck, rejudged, driven, options.limit * 4, "stuck-at");
    }
    std::vector<const Circuit *> capture_circuits{&judge_clk};
    if (judge_hclk) capture_circuits.push_back(judge_hclk);
    prove(options, faults, capture_targets, capture_circuits, "stuck-at", options.proof_calls);
    Output output{options, model, structure, settings, chain_test};
    output.write_chain_patterns();
    output.write_patterns(capture_clk, clk_run.patterns, "sa_clk", "capture_clk");
    if (capture_hclk) output.write_patterns(*capture_hclk, hclk_run.patterns, "sa_hclk", "capture_hclk");
    output.write_faults(stuck, {&clk_run.patterns, &hclk_run.patterns, nullptr}, "stuck");

    // TRANSITION FAULTS, LAUNCH ON CAPTURE IN CLK
    if (options.transition) {
      Circuit launch(model, structure, settings, P_LAUNCH_CLK);
      Analysis analysis_launch;
      analysis_launch.run(launch);
      std::unique_ptr<Circuit> driven_launch;
      Analysis analysis_driven_launch;
      if (settings.ports_x) {
        driven_launch.reset(new Circuit(model, structure, settings, P_LAUNCH_CLK, true));
        analysis_driven_launch.run(*driven_launch);
      }
      const Circuit &judge = driven_launch ? *driven_launch : launch;
      const Analysis &judge_analysis = driven_launch ? analysis_driven_launch : analysis_launch;
      FaultSet transition = build_faults(model, structure, settings, true);
      std::vector<Fault> &moves = transition.faults;
      say("transition faults: " + std::to_string(moves.size()) + " uncollapsed, " +
          std::to_string(transition.representatives.size()) + " collapsed");
      const int tck_domain = (int)(std::find(settings.clocks.begin(), settings.clocks.end(), "tck") - settings.clocks.begin());
      for (size_t f = 0; f < moves.size(); f++) {
        uint8_t reach = transition.clock_domain_reach[f];
        bool logic = moves[f].fault_class == C_LOGIC || moves[f].fault_class == C_PORTS;
        if (logic && !(reach & 1) && (reach & ~(1 << tck_domain))) moves[f].fault_class = C_HCLK;
      }
      std::vector<int> targets;
      for (int f : transition.representatives) {
        Fault &fault = moves[f];
        int net = model.instances[fault.instance].pins[fault.pin];
        const Instance &cell = model.instances[fault.instance];
        bool drives = false;
        for (size_t p = model.input_count(fault.instance); p < cell.pins.size(); p++) {
          int out = cell.pins[p];
          if (out >= 0 && (!model.readers[out].empty() || model.output_port_of[out])) drives = true;
        }
        if (fault.fault_class == C_SPARE) {
          fault.status = S_UT;
          fault.reason = SPARE_REASON;
          continue;
        }
        // The classes ahead of the untestable class stay undetected.
        bool ports = fault.fault_class == C_PORTS || fault.fault_class == C_EXTEST;
        if (ahead_of_untestable(fault.fault_class) && !(ports && !settings.ports_x)) continue;
        if (net < 0 || (!drives && model.types[cell.type].kind == "comb") ||
            (fault.pin >= model.input_count(fault.instance) && model.readers[net].empty() && !model.output_port_of[net])) {
          if (ports) continue;
          fault.status = S_UT;
          fault.reason = "unconnected pin";
          continue;
        }
        if (fault.fault_class != C_LOGIC && fault.fault_class != C_SCAN && fault.fault_class != C_NONSCAN && !ports)
          continue;
        Site site = resolve_site(judge, fault);
        if (!site.valid()) continue;
        int site_net = site.stem >= 0 ? site.stem : judge.inputs[judge.gates[site.pins[0].first].first + site.pins[0].second];
        Word constant = judge_analysis.constants[site_net];
        int known = (constant.one & 1) ? 1 : (constant.zero & 1) ? 0 : 2;
        Word start = judge_analysis.constants[site.condition];
        int start_known = (start.one & 1) ? 1 : (start.zero & 1) ? 0 : 2;
        // The scan paths never launch in this procedure, so their transitions are untestable
        // here as well; a non-scanned cell's fault is unobserved, and a functional port's
        // fault stays undetected.
        bool judged = fault.fault_class == C_LOGIC || fault.fault_class == C_SCAN;
        if (!judged && (known != 2 || (start_known != 2 && start_known != fault.value))) continue;
        if (known != 2 || (start_known != 2 && start_known != fault.value)) {
          int held = known != 2 ? site_net : site.condition;
          Word value = judge_analysis.constants[held];
          fault.status = S_UT;
          fault.reason = judge_analysis.constant_reason(held, (value.one & 1) ? 1 : 0);
          continue;
        }
        std::string blocked = judge_analysis.blocked_reason(judge, site);
        if (!blocked.empty() && !judged) continue;
        if (!blocked.empty()) {
          fault.status = S_UT;
          fault.reason = blocked;
          continue;
        }
        targets.push_back(f);
      }
      say("transition targets: " + std::to_string(targets.size()));
      ProcedureRun launch_run = generate(generator, launch, analysis_launch, moves, targets, "tr_clk", 2,
                                         options.transition_words, now() + options.transition_budget,
                                         options.transition_limit, options.transition_retry);
      std::vector<int> rejudged_moves;
      for (int f : targets) {
        Fault &fault = moves[f];
        if (fault.status == S_DT) continue;
        int result = launch_run.result[f];
        if (result == R_ABORTED) fault.status = S_AU;
        else if (result == R_UNTESTABLE && settings.ports_x) rejudged_moves.push_back(f);
        else if (result == R_UNTESTABLE && !launch_run.touched_x[f] && fault.fault_class == C_LOGIC) {
          fault.status = S_UT;
          fault.reason = "redundant, no test in an exhaustive search";
        } else if (result == R_UNTESTABLE) fault.status = S_UX;
      }
      if (settings.ports_x)
        rejudge(options, transition, rejudged_moves, {{driven_launch.get(), &analysis_driven_launch}},
                std::max(options.transition_limit, options.limit), "transition");
      prove(options, moves, targets, {&judge}, "transition", options.transition_proof_calls);
      output.write_patterns(launch, launch_run.patterns, "tr_clk", "launch_capture_clk");
      output.write_faults(transition, {nullptr, nullptr, &launch_run.patterns}, "transition");
    }
    say("done");
    return 0;
  } catch (const std::exception &error) {
    std::cout << "ERROR " << error.what() << "\n";
    return 1;
  }
}
