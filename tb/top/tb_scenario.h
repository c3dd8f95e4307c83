// Scenario file reader
#pragma once
#include <map>
#include <string>
#include <vector>

namespace tb {

struct Item {
    std::string kind;
    std::map<std::string, std::string> args;
    double number(const std::string& key, double fallback) const;
    bool has(const std::string& key) const;
};

struct Scenario {
    std::map<std::string, std::string> values;
    std::vector<Item> faults;
    std::vector<Item> events;

    bool load(const std::string& path, std::string& error);
    std::string text(const std::string& key, const std::string& fallback) const;
    double number(const std::string& key, double fallback) const;
};

}  // namespace tb
