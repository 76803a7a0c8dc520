#!/usr/bin/env bash
# Debian packages of the test and release runs

set -euo pipefail

# Name each package by the command it gives
declare -A commands=(
    [make]=make [git]=git [g++]=g++ [gcc]=gcc [python3]=python3 [perl]=perl
    [timeout]=coreutils [rumur]=rumur
)

# Pick the set the caller asks for
case "${1:-ci}" in
    ci)   wanted=(make git g++ python3 perl) ;;
    full) wanted=(make git g++ gcc python3 perl timeout rumur) ;;
    *)    echo "install_packages: unknown set '$1' (ci or full)"; exit 1 ;;
esac

# Collect the missing ones
packages=()
for command in "${wanted[@]}"; do
    command -v "$command" > /dev/null || packages+=("${commands[$command]}")
done
if [ ${#packages[@]} -eq 0 ]; then
    echo "install_packages: ${wanted[*]} present"
    exit 0
fi

# Install them, or say why not
echo "install_packages: installing ${packages[*]}"
sudo=()
if [ "$(id -u)" -ne 0 ]; then
    command -v sudo > /dev/null || { echo "install_packages: FAIL: ${packages[*]} missing and not root"; exit 1; }
    sudo=(sudo)
fi
"${sudo[@]}" apt-get update -qq
DEBIAN_FRONTEND=noninteractive "${sudo[@]}" apt-get install -y -qq "${packages[@]}"

# Check that every command now exists
for command in "${wanted[@]}"; do
    command -v "$command" > /dev/null || { echo "install_packages: FAIL: $command still missing"; exit 1; }
done
echo "install_packages: done"
