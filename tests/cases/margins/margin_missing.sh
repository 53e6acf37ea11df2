# The level's settings lose the global-route margin.
damage() {
    grep -v '^SETUP_MARGIN_GRT' settings.mk > settings.new
    mv settings.new settings.mk
}
