#include <chrono>
#include <cstdio>
#include <cstring>
#include <sstream>

#include "engine.h"

using atpg::Engine;

static Engine *engine = nullptr;
static std::string top_netlist, top_def, partition_netlist, partition_def;
static std::vector<std::string> libraries;

template <typename Work>
static int guarded(Work work) {
  try {
    return work();
  } catch (const std::exception &error) {
    fprintf(stderr, "ERROR: %s\n", error.what());
    fflush(stderr);
    return -1;
  }
}

extern "C" {

int atpg_configure(const char *key, const char *value) {
  return guarded([&] {
    if (!engine) engine = new Engine();
    std::string name = key, text = value;
    if (name == "top_netlist") top_netlist = text;
    else if (name == "top_def") top_def = text;
    else if (name == "partition_netlist") partition_netlist = text;
    else if (name == "partition_def") partition_def = text;
    else if (name == "liberty") libraries.push_back(text);
    else if (name == "threads") engine->threads = std::stoi(text);
    else if (name == "cone_limit") engine->cone_limit = std::stoi(text);
    else if (name == "seed") engine->seed = std::stoull(text);
    else if (name == "clock") engine->clock_port = text;
    else if (name == "scan_enable") engine->scan_enable_port = text;
    else if (name == "scan_in") engine->scan_in_port = text;
    else if (name == "scan_out") engine->scan_out_port = text;
    else if (name == "constrain") {
      std::istringstream words(text);
      std::string port;
      int value = -1;
      words >> port >> value;
      if (value != 0 && value != 1) atpg::fail("bad constraint " + text);
      engine->constraints.emplace_back(port, value);
    } else atpg::fail("unknown setting " + name);
    return 0;
  });
}

int atpg_build() {
  return guarded([&] {
    for (auto &path : libraries) engine->design.library.read(path);
    engine->design.read(top_netlist, top_def, partition_netlist, partition_def);
    engine->build();
    return 0;
  });
}

int atpg_random(int max_words, double stop_fraction) {
  return guarded([&] {
    engine->run_random(max_words, stop_fraction);
    return int(engine->patterns.size());
  });
}

int atpg_fault_count() { return int(engine->representatives.size()); }

// faults still open for a SAT mode: 0 capture, 1 constraints free, 2 memories free
int atpg_unresolved(int mode, int *out, int capacity) {
  return guarded([&] {
    auto list = engine->unresolved(mode);
    int count = std::min(capacity, int(list.size()));
    for (int i = 0; i < count; i++) out[i] = list[i];
    return int(list.size());
  });
}

int atpg_cnf(int fault, int mode, int *out, int capacity) {
  return guarded([&] {
    std::vector<int> buffer;
    engine->cnf(fault, mode, buffer);
    if (int(buffer.size()) > capacity) return -int(buffer.size()) - 2;
    memcpy(out, buffer.data(), buffer.size() * sizeof(int));
    return int(buffer.size());
  });
}

// cubes: fault, count, then count pairs of slot and value
int atpg_add_cubes(const int *data, int length) {
  return guarded([&] {
    std::vector<std::vector<std::pair<int, int>>> cubes;
    std::vector<int> targets;
    for (int at = 0; at < length;) {
      targets.push_back(data[at]);
      int count = data[at + 1];
      at += 2;
      std::vector<std::pair<int, int>> cube;
      for (int i = 0; i < count; i++, at += 2) cube.emplace_back(data[at], data[at + 1]);
      cubes.push_back(cube);
    }
    return engine->add_cubes(cubes, targets);
  });
}

int atpg_set_class(int fault, int kind, int sat) {
  engine->fault_class[fault] = atpg::Class(kind);
  if (sat >= 0) engine->sat_state[fault] = uint8_t(sat);
  return 0;
}

int atpg_get_class(int fault) { return engine->fault_class[fault]; }

int atpg_finish(const char *folder, const char *header, double runtime, int compaction) {
  return guarded([&] {
    engine->chain_test();
    if (compaction) engine->compact();
    std::vector<std::string> lines;
    std::istringstream text(header);
    std::string line;
    while (std::getline(text, line))
      if (!line.empty()) lines.push_back(line);
    engine->write(folder, lines, runtime);
    return 0;
  });
}
}

extern "C" int atpg_fault_name(int fault, char *out, int capacity) {
  int representative = engine->representatives[fault];
  std::string name = engine->site_name(representative / 2) + (representative & 1 ? " sa1" : " sa0");
  snprintf(out, capacity, "%s", name.c_str());
  return int(name.size());
}

// one cube filled at random and simulated alone: 1 if it detects its fault
extern "C" int atpg_check_cube(int fault, const int *data, int count, int minimize, int *kept) {
  return guarded([&] {
    std::vector<std::pair<int, int>> cube;
    for (int i = 0; i < count; i++) cube.emplace_back(data[2 * i], data[2 * i + 1]);
    if (minimize) cube = engine->justify(fault, cube);
    *kept = int(cube.size());
    uint64_t state = 12345;
    atpg::Pattern pattern = engine->random_pattern(state);
    for (auto &bit : cube) pattern.inputs[bit.first] = uint8_t(bit.second);
    std::vector<const atpg::Pattern *> word{&pattern};
    std::vector<atpg::Value> good;
    engine->load_word(word, good);
    engine->simulate(good);
    std::vector<uint64_t> masks;
    engine->fault_simulate(good, {fault}, masks, false);
    return int(masks[0] & 1);
  });
}
