// The counter RAM model behind the timescale that the sign-off bench gives it; the
// folder of the model under test comes from the include path.
`timescale 1ns/1ps
`include "fakeregfile_128x64.v"
