#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <memory>
#include <mutex>
#include <sstream>
#include <stdexcept>

#include "engine.h"

// GRADING OF THE TAP PATTERNS
// The stuck-at faults that the scan patterns leave undetected are simulated
// through each TAP program, 64 to a run, and a fault whose strobed tdo or
// scan_out differs from the expected value with both known is detected by
// that program (status DJ). The fault lists of the ATPG run are rewritten in
// place.

namespace {

double seconds() {
  using namespace std::chrono;
  return duration<double>(steady_clock::now().time_since_epoch()).count();
}

std::vector<std::string> read_lines(const std::string &path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::vector<std::string> lines;
  std::string line;
  while (std::getline(file, line)) lines.push_back(line);
  return lines;
}

void write_lines(const std::string &path, const std::vector<std::string> &lines) {
  std::string temporary = path + ".new";
  {
    std::ofstream file(temporary);
    for (const std::string &line : lines) file << line << "\n";
    if (!file) throw std::runtime_error("cannot write " + temporary);
  }
  if (std::rename(temporary.c_str(), path.c_str()) != 0) throw std::runtime_error("cannot replace " + path);
}

std::vector<std::string> words_of(const std::string &line) {
  std::istringstream stream(line);
  std::vector<std::string> words;
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

}  // namespace

int grade_tap(const Model &model, const Structure &structure, const Settings &settings,
              const std::vector<std::string> &program_paths, const std::string &folder, int threads) {
  auto say = [](const std::string &text) {
    std::printf("grade: %s\n", text.c_str());
    std::fflush(stdout);
  };
  double start = seconds();
  FaultSet set = build_faults(model, structure, settings, false);
  std::vector<Fault> &faults = set.faults;

  // STATUSES OF THE SCAN RUN
  // The list is written in fault order, so each line must name the fault
  // that build_faults gives at that place.
  const std::string list_path = folder + "/faults_stuck.txt";
  std::vector<std::string> lines = read_lines(list_path);
  std::vector<size_t> row_of(faults.size());
  std::vector<std::string> status(faults.size());
  size_t f = 0;
  for (size_t i = 0; i < lines.size(); i++) {
    if (lines[i].empty() || lines[i][0] == '#') continue;
    std::vector<std::string> words = words_of(lines[i]);
    if (words.size() != 6 || f >= faults.size())
      throw std::runtime_error(list_path + " line " + std::to_string(i + 1) + " does not fit the model");
    std::string pin = model.pin_name(faults[f].instance, faults[f].pin);
    std::string kind = faults[f].value ? "sa1" : "sa0";
    if (words[3] != pin || words[4] != kind)
      throw std::runtime_error(list_path + " line " + std::to_string(i + 1) + " names " + words[3] + " " + words[4] +
                               ", the model gives " + pin + " " + kind);
    row_of[f] = i;
    status[f] = words[0];
    f++;
  }
  if (f != faults.size())
    throw std::runtime_error(list_path + " lists " + std::to_string(f) + " faults, the model gives " +
                             std::to_string(faults.size()));
  std::vector<int> candidates;
  for (int r : set.representatives)
    if (status[r] != "DT" && status[r] != "DS" && status[r] != "DJ") candidates.push_back(r);
  say(std::to_string(candidates.size()) + " collapsed stuck-at faults not detected by scan");

  // PROGRAMS
  // A run with a failing macro exists only in simulation, with a faulty
  // memory model, so it is not graded.
  std::vector<TapProgram> programs;
  for (const std::string &path : program_paths) {
    TapProgram program = read_tap_program(path, model);
    bool failing = false;
    for (const std::string &text : program.annotations)
      if (text.compare(0, 11, "sram stuck-") == 0) failing = true;
    if (failing) {
      say(path + ": a run with a failing macro, not graded");
      continue;
    }
    if (program.strobe_count == 0) throw std::runtime_error(path + ": no strobes");
    programs.push_back(program);
  }
  if (programs.empty()) throw std::runtime_error("no TAP program to grade");

  // GOOD MACHINE
  // Every strobe must match with the cells as simulated here; one that is X
  // here cannot detect and is counted.
  SeqSim good(model, settings.clocks);
  say("sequential model: " + std::to_string(good.gates.size()) + " gates, " + std::to_string(good.max_level) +
      " levels, " + std::to_string(good.flops.size()) + " flops, " + std::to_string(good.macros.size()) +
      " macros" + (good.loops ? ", " + std::to_string(good.loops) + " loops cut" : ""));
  for (const TapProgram &program : programs) {
    good.reset({});
    long x_strobes = 0, mismatches = 0;
    std::string first;
    for (const TapProgram::Point &point : program.points) {
      good.step(point);
      for (auto &[output, expected] : point.strobes) {
        Word value = good.value(model.outputs[output].second);
        if (!((value.one | value.zero) & 1)) x_strobes++;
        else if ((int)(value.one & 1) != expected) {
          if (!mismatches++)
            first = model.outputs[output].first + " at " + std::to_string(point.time) + " ps (pattern " +
                    (point.pattern >= 0 ? program.patterns[point.pattern] : "-") + ")";
        }
      }
    }
    if (mismatches)
      throw std::runtime_error(program.path + ": the good machine misses " + std::to_string(mismatches) + " of " +
                               std::to_string(program.strobe_count) + " strobes, first " + first);
    say(program.path + ": good machine matches " + std::to_string(program.strobe_count - x_strobes) + " of " +
        std::to_string(program.strobe_count) + " strobes, " + std::to_string(x_strobes) + " X here");
  }

  // FAULTY MACHINES
  std::vector<std::string> detected_by(faults.size());
  std::vector<int> open = candidates;
  for (const TapProgram &program : programs) {
    double program_start = seconds();
    int groups = ((int)open.size() + 63) / 64;
    std::vector<std::unique_ptr<SeqSim>> sims(threads);
    std::vector<int> first_pattern(open.size(), -1);
    parallel_for(groups, threads, [&](int item, int thread) {
      if (!sims[thread]) sims[thread].reset(new SeqSim(model, settings.clocks));
      SeqSim &sim = *sims[thread];
      std::vector<FaultLane> lanes;
      int begin = item * 64, end = std::min((int)open.size(), begin + 64);
      for (int i = begin; i < end; i++) {
        const Fault &fault = faults[open[i]];
        lanes.push_back({fault.instance, fault.pin, fault.value, i - begin});
      }
      uint64_t all = end - begin == 64 ? ~0ull : ((1ull << (end - begin)) - 1);
      uint64_t seen = 0;
      sim.reset(lanes);
      for (const TapProgram::Point &point : program.points) {
        sim.step(point);
        if (point.strobes.empty()) continue;
        uint64_t now = sim.detected(point) & all & ~seen;
        for (uint64_t bits = now; bits; bits &= bits - 1) first_pattern[begin + __builtin_ctzll(bits)] = point.pattern;
        seen |= now;
        if (seen == all) break;
      }
    });
    std::vector<int> still;
    long found = 0;
    for (size_t i = 0; i < open.size(); i++) {
      if (first_pattern[i] < 0) {
        still.push_back(open[i]);
        continue;
      }
      detected_by[open[i]] = program.patterns[first_pattern[i]];
      found++;
    }
    open.swap(still);
    char text[256];
    std::snprintf(text, sizeof text, ": %ld collapsed faults detected, %zu left, %.0f s", found, open.size(),
                  seconds() - program_start);
    say(program.path + text);
  }

  // FAULT LISTS
  // Each fault takes the status of its collapsed class. A fault proved
  // untestable for scan that a TAP pattern detects leaves the untestable list.
  long uncollapsed = 0, collapsed = 0;
  std::vector<char> now_detected(faults.size(), 0);
  for (size_t g = 0; g < faults.size(); g++) {
    const std::string &by = detected_by[faults[g].representative];
    if (by.empty()) continue;
    now_detected[g] = 1;
    std::vector<std::string> words = words_of(lines[row_of[g]]);
    words[0] = "DJ";
    words[5] = by;
    std::string line;
    for (const std::string &word : words) line += (line.empty() ? "" : " ") + word;
    lines[row_of[g]] = line;
    uncollapsed++;
    if (faults[g].representative == (int)g) collapsed++;
  }
  write_lines(list_path, lines);
  const std::string collapsed_path = folder + "/faults_stuck_collapsed.txt";
  std::vector<std::string> heads = read_lines(collapsed_path);
  size_t r = 0;
  for (std::string &line : heads) {
    if (line.empty() || line[0] == '#') continue;
    if (r >= set.representatives.size()) throw std::runtime_error(collapsed_path + " has more lines than classes");
    int head = set.representatives[r++];
    if (!now_detected[head]) continue;
    std::vector<std::string> words = words_of(line);
    if (words.size() != 6 || words[3] != model.pin_name(faults[head].instance, faults[head].pin))
      throw std::runtime_error(collapsed_path + " does not follow the model at " + line);
    words[0] = "DJ";
    words[5] = detected_by[head];
    line.clear();
    for (const std::string &word : words) line += (line.empty() ? "" : " ") + word;
  }
  if (r != set.representatives.size()) throw std::runtime_error(collapsed_path + " misses classes");
  write_lines(collapsed_path, heads);
  const std::string untestable_path = folder + "/faults_stuck_untestable.txt";
  std::map<std::pair<std::string, std::string>, char> gone;
  for (size_t g = 0; g < faults.size(); g++)
    if (now_detected[g] && status[g] == "UT")
      gone[{model.pin_name(faults[g].instance, faults[g].pin), faults[g].value ? "sa1" : "sa0"}] = 1;
  std::vector<std::string> kept;
  for (const std::string &line : read_lines(untestable_path)) {
    std::vector<std::string> words = words_of(line);
    if (words.size() >= 2 && gone.count({words[0], words[1]})) continue;
    kept.push_back(line);
  }
  write_lines(untestable_path, kept);
  char text[200];
  std::snprintf(text, sizeof text, "%ld faults (%ld collapsed) detected by the TAP patterns, %.0f s on %d threads",
                uncollapsed, collapsed, seconds() - start, threads);
  say(text);
  return 0;
}
