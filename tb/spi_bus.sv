// SPI pins between the host model and the chip
interface spi_bus;
  logic sck;
  logic cs_n;
  logic mosi;
  logic miso;
endinterface
